# Unity-RXL

Unity-RXL is the receive link layer of one GPU-to-switch scale-up port. It
takes one 1,024-bit flit per cycle from the PHY at 1.125 GHz on four
sublinks of four 64-bit lanes, aligns and deskews the lanes, checks each
flit's CRC and sequence number, asks the transmit layer for a go-back-N
replay when a flit is bad, and hands the packets to the switch on an 896-bit
bus in eight virtual channels. It is built in the ASAP7 PDK as three
hardened levels: `rxl_sublink` (placed four times), `rxl_demux` and
`rxl_top`.

![rxl_top, revision A, as routed in release 1.0 (release 1.1 adds one gate, release 1.2 supply straps)](runs/img/rxl_top_routed.png)

## Release 1.2

Release 1.2 is the run R-033: `make signoff` once from a clean checkout of
commit `df44fbd`, with an empty build folder. It rebuilt release 1.0's
layouts of both revisions, ran release 1.1's functional ECO and release
1.2's power grid ECO on both routed tops, ran the sign-off command on every
level (the tops through `signoff/rxl_top_grid.toml`) and then the project's
own checks (exit 0). Timing is the sign-off command's, with extracted
parasitics, 5% OCV and 27 ps (setup) and 8 ps (hold) of uncertainty.

What changed since release 1.1:

- **Power grid at the top.** The sign-off command puts the demux's current
  on the two ends and the middle of each of its M6 straps, and on the
  uniform M7 grid those nodes lay up to 5 um of M6 from an M7 strap behind
  6 V6 cuts, which dropped 4%. A scripted stage on each routed top
  (`make grid-eco`) adds M7 straps on those nodes, from the demux's halo to
  the north edge, and gives every V6 array on a partition's straps 21 cuts.
  No cell is added or moved, and only the signal nets that the new straps
  displace are routed again, 4 in revision A and 2 in revision B, with one
  more beside them that the router moved in revision B (run R-032).
  The netlist, placement and clock tree are release 1.1's, and the
  partitions release 1.0's, byte for byte. The new grid is drawn in
  [runs/img/rxl_top_grid.png](runs/img/rxl_top_grid.png).
- **Counter reads.** "Unity-RXL interface" states which count a ring read
  of an error counter returns, and the `ring` run checks it at the pins
  through a ring reset, so the sign-off command's mutant check now catches
  the snapshot mutant (30 of 30, run R-031).
- **ECO goals.** Release 1.1's ECO configuration now has the goal on
  `cells_removed` that its table listed.

| level | revision A | revision B |
|---|---|---|
| `rxl_sublink` | SIGNOFF PASS | the same layout (SIGNOFF PASS) |
| `rxl_demux` | SIGNOFF PASS | SIGNOFF PASS |
| `rxl_top` after the power grid ECO | SIGNOFF PASS | SIGNOFF PASS |

Every level of both revisions is signed off. `signoff/pending` keeps the IR
`tool:` rows of release 1.0's and 1.1's top configurations
(`signoff/rxl_top.toml`, `signoff/rxl_top_eco.toml`), marked as theirs. The
release run does not use those configurations.

| target | specification | revision A | revision B | run, commit |
|---|---|---|---|---|
| setup (SS), hold (FF), func and shift: sublink | met | +4.7 ps, +1.1 ps | same layout | R-033, `df44fbd` |
| the same, demux | met | +5.5 ps, +0.8 ps | +16.5 ps, +3.0 ps | R-033, `df44fbd` |
| the same, top (func; shift setup about 5 ns) | met | +133.6 ps, +5.7 ps | +100.8 ps, +6.4 ps | R-033, `df44fbd` |
| hold of the scan chain links in shift (FF), flat over the top | met, every link timed | +1.84 ps, 18,777 of 18,777 | +4.42 ps, 18,777 of 18,777 | R-033, `df44fbd` |
| flat timing across the levels, setup (SS) and hold (FF) | met | +59 ps, +2 ps | +59 ps, +2 ps | R-033, `df44fbd` |
| demux band inputs, earliest arrival (FF) | at least 20 ps | 26 ps | 22 ps | R-033, `df44fbd` |
| die area: sublink, demux, top | at most 5,820, 20,200 and 57,200 um2 | 5,764.5, 19,994.0 and 56,657.7 um2 | 5,764.5, 18,621.9 and 54,391.4 um2 | R-033, `df44fbd` |
| utilisation at placement: sublink, demux | 56% (A), 45% (A) and 48% (B), within a point | 55.88%, 44.87% | 55.88%, 48.17% | R-033, `df44fbd` |
| routed cells: sublink, demux, top own | about 108,000 in all | 16,250, 38,289, 9,076 (112,365 with four sublinks) | 16,250, 37,373, 7,839 (110,212) | R-033, `df44fbd` |
| SLVT share: sublink, demux, top | at most 32% | 14.4%, 23.1%, 10.6% | 14.4%, 21.4%, 21.5% | R-033, `df44fbd` |
| channels between partitions | at most 12 um | 12.000 um | 12.000 um | R-033, `df44fbd` |
| static IR drop in the partitions (command) | at most 1% | 0.47% sublink, 0.54% demux | 0.53% demux | R-033, `df44fbd` |
| static IR drop at the top (command), VDD, VSS | at most 2% | 1.16%, 1.17% | 1.16%, 1.17% | R-033, `df44fbd` |
| the same by `make top-ir` (cross-check, demux's own current) | at most 2% | 0.79%, 0.80% | 0.80%, 0.80% | R-033, `df44fbd` |
| DRC, router faults | none | 0 at every level | 0 at every level | R-033, `df44fbd` |
| rx_gbps | at least 1,150 | 1,151.8 | 1,151.8 | R-033, `df44fbd` |
| replay_latency_cycles | at most 14 | 11 | 11 | R-033, `df44fbd` |
| coverage (lines, branches), mutants caught (all, control), top's bench | at least 90%, 90%, 85% and 70% | 100%, 100%, 30 of 30, 19 of 20 | 100%, 100%, 30 of 30, 19 of 20 | R-033, `df44fbd` |
| grid ECO: cells added, removed, resized, moved; nets routed again | 0, 0, 0, 0; 6 (A) and 5 (B), supply nets included (goals) | 0, 0, 0, 0; 6 | 0, 0, 0, 0; 5 | R-033, `df44fbd` |
| equivalence, full proof, no point undecided | every level | sublink, demux, top against the patched RTL; top against 1.0 differs at `event_seen[1]` alone | the same | R-033, `df44fbd` |
| partitions' GDS against release 1.0 | the same bytes | sublink `19130c8f4e351618`, demux `8fb8fbaab8337ff7` | demux `0b142be2afdac260` | R-033, `df44fbd` |
| scan shift through every chain, four-state reset check | pass | pass | pass, through revision A's chains | R-033, `df44fbd` |
| pins against revision A | only the east pins move, by 13.2 um, and each revision's straps over its demux | n/a | pass | R-033, `df44fbd` |

Open, with cause: nothing fails. Thin margins, all met: the demux's hold at
FF (+0.8 ps, revision A), its shortest chain link (+1.84 ps), the sublink's
hold (+1.1 ps) and flat hold (+2 ps). Control mutant 109 of the top (the
deskew clear held at 0) survives, listed since run R-005 as a weakness of
the bench: a clear lasts at least two cycles, so the pins show no
difference. The four-state reset check runs
on release 1.0's synthesized netlists, since neither ECO adds a register
or a reset. Two make calls started together for revisions A and B of one
level race on revision A's checksum files ([tools/README.rst](tools/README.rst)).

The hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, a stand-alone SDC of each mode and corner, and the sign-off
command's timing and IR reports) come from `make handoff REV=a` and
`make handoff REV=b` on the release run's build folder (run R-034), the
tops from their layouts after the power grid ECO, and are not committed.
[doc/integration.rst](doc/integration.rst) describes them for chip
integration, with the ECO history.

## Earlier releases

Each release is rebuilt, with its sign-off, by `git checkout` of its
release commit and `make signoff` in an empty build folder:

| release | run | commit | what it was |
|---|---|---|---|
| 1.1 | R-029 | `b953c89` | release 1.0's layouts with the functional ECO on both tops (`SEQ_ERRORS`), shift constraints that time every chain link, full equivalence proofs; tops SIGNOFF OPEN on the IR `tool:` rows |
| 1.0 | R-022 | `aae13c7` | both revisions laid out from RTL; tops SIGNOFF OPEN on the IR `tool:` rows |

At this commit, make still builds each earlier release's layouts byte for
byte: `make gds` and `make views` give release 1.0's (the layout flow reads
the shift constraints they were built with, in `constraints/release_1_0`),
`make function-eco REV=a` (or `b`) release 1.1's tops from them, and
`make grid-eco REV=a` (or `b`) release 1.2's from those.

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
and the spare cell checks must catch. Other targets:

| target | what it does |
|---|---|
| `make sim`, `make sim-poppy` | every testbench run, two-state and four-state |
| `make model` | the protocol model check (outside CI, about six minutes) |
| `make synth-LEVEL` | synthesis of one level |
| `make place LEVEL=... REV=a` | floorplan to placement of one level |
| `make check-floorplan LEVEL=... REV=a` | the floorplan and scan targets |
| `make gds LEVEL=... REV=a`, `make views ...` | one level to GDS, and a partition's LEF and Liberty |
| `make signoff` | both revisions laid out from the RTL to GDS, the sign-off command on every level, then `make signoff-checks` (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff-checks` | scan shift, the chain links' shift timing, reset check, targets, the spare cells' reach and their checks' own tests, flat timing, the top's drop over the demux, the pin comparison between the revisions, the sublink's GDS in both tops, and the equivalence proofs of the final netlists |
| `make spare-reach LEVEL=... REV=a` | spare count, area share, and the largest distance from a register of the level to a spare group and to a spare flop, against the budgets |
| `make spare-list LEVEL=... REV=a` | the hand-off list of spare cells: type, place, the tie of each input, the chain and clock of each flop |
| `make spare-tests` | bad copies of a small level that the two spare checks must fail on |
| `make top-ir REV=a` | the top's drop over the demux with the demux's current where its own run draws it, a cross-check of the command's figure |
| `make ir-image REV=a` | the sign-off command's drop over a top as a picture, one a net |
| `make shift-links LEVEL=... REV=a` | every scan flop's clock edge and every chain link's hold in shift, in OpenSTA |
| `make equiv-final LEVEL=... REV=a` | proof of a level's routed netlist against its RTL, with every compare point decided |
| `make equiv-faults` | copies of the routed netlists with one gate changed, which the proofs must catch (its gate names are release 1.0's) |
| `make target-faults LEVEL=...` | copies of a placement with faults that the targets check must catch |
| `make congestion-image LEVEL=...` | the global route's congestion of a placement as a picture |
| `make handoff REV=a`, `REV=b` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, a stand-alone SDC of each mode and corner, the spare cell list) and the sign-off's timing and IR reports |

The project needs the installed `signoff` command, which is its sign-off,
and the EDA tools named in [tools/README.rst](tools/README.rst), with the
ASAP7 platform under `$FLOW_HOME`. `build/` holds every generated file and
is never committed.

## Documents

The specification, the interface, the review table and the protocol model
check are in `doc/` (reStructuredText). Run records are in `runs/`.
