# Unity-RXL

Unity-RXL is the receive link layer of one GPU-to-switch scale-up port. It
takes one 1,024-bit flit per cycle from the PHY at 1.125 GHz on four
sublinks of four 64-bit lanes, aligns and deskews the lanes, checks each
flit's CRC and sequence number, asks the transmit layer for a go-back-N
replay when a flit is bad, and hands the packets to the switch on an 896-bit
bus in eight virtual channels. It is built in the ASAP7 PDK as three
hardened levels: `rxl_sublink` (placed four times), `rxl_demux` and
`rxl_top`.

![rxl_top, revision A, as routed in release 2.0, with the spare groups marked in the band](runs/img/rxl_top_routed.png)

## Release 2.0

Release 2.0 is the run R-036: `make signoff` once from a clean checkout of
commit `9be2e56`, with an empty build folder. It laid out every level of
both revisions from the RTL, ran the sign-off command on every level (the
tops through `signoff/rxl_top.toml`) and then the project's own checks
(exit 0). Timing is the sign-off command's, with extracted parasitics, 5%
OCV and 27 ps (setup) and 8 ps (hold) of uncertainty.

What changed since release 1.2:

- **A new base.** Every level is laid out again from the RTL, and no ECO
  stage runs. Release 1.1's `SEQ_ERRORS` change is in the RTL, model and
  bench, and release 1.2's M7 straps over the demux's supply nodes and its
  dense V6 arrays are built by the top's floorplan grid in each revision.
- **Spare cells at every level**, for a later fix in metal alone. Groups of
  ten kit cells (a scan flop, XOR2, AO22, NAND2, NOR2, INV, BUF and two tie
  cells, with a second XOR2 in the sublink, an AO221 in the demux and a
  ring_clk flop at the top) are instantiated in the RTL, so both revisions
  share them, and placed on a regular grid before global placement. Every
  gate input and each flop's D is tied to the group's tie-low cell. The
  flops are on their domain's ungated clock tree and scan chains. The
  design is in "Unity-RXL specification", section "Spare cells", and how a
  fix maps onto them in [doc/integration.rst](doc/integration.rst).
- **The release run** lays out, signs off and checks the new base alone.
  The patch copy, both ECO stages, their DEF comparisons and the comparison
  with release 1.0's checksums left it, and the IR `tool:` rows of releases
  1.0 and 1.1 left `signoff/pending`, which is empty.

| level | revision A | revision B |
|---|---|---|
| `rxl_sublink` | SIGNOFF PASS | the same layout (SIGNOFF PASS) |
| `rxl_demux` | SIGNOFF PASS | SIGNOFF PASS |
| `rxl_top` | SIGNOFF PASS | SIGNOFF PASS |

Every level of both revisions is signed off, with nothing pending.

| spare cells | groups, cells | share of routed cells | spare flops | reach to a group, to a flop (budget 30 and 40 um), A / B | run, commit |
|---|---|---|---|---|---|
| `rxl_sublink` | 16, 160 | 0.97% | 16 core_clk | 15.9 um, 18.2 um | R-036, `9be2e56` |
| `rxl_demux` | 38, 380 | 0.99% (A), 0.97% (B) | 38 core_clk | 25.3 / 25.3 um, 29.1 / 26.6 um | R-036, `9be2e56` |
| `rxl_top` | 9, 90 | 1.11% (A), 1.09% (B) | 9 core_clk, 9 ring_clk | 27.2 / 27.0 um, 30.5 / 30.3 um | R-036, `9be2e56` |

| target | specification | revision A | revision B | run, commit |
|---|---|---|---|---|
| setup (SS), hold (FF), func and shift: sublink | met | +3.55 ps, +1.14 ps (1.2: +4.7, +1.1) | same layout | R-036, `9be2e56` |
| the same, demux | met | +5.29 ps, +2.43 ps (1.2: +5.5, +0.8) | +6.52 ps, +3.67 ps (1.2: +16.5, +3.0) | R-036, `9be2e56` |
| the same, top (func; shift setup about 5 ns) | met | +113.6 ps, +8.97 ps (1.2: +133.6, +5.7) | +126.1 ps, +8.18 ps (1.2: +100.8, +6.4) | R-036, `9be2e56` |
| hold of the scan chain links in shift (FF), flat over the top | met, every link timed | +5.11 ps, 18,897 of 18,897 (1.2: +1.84) | +5.11 ps, 18,897 of 18,897 (1.2: +4.42) | R-036, `9be2e56` |
| flat timing across the levels, setup (SS) and hold (FF) | met | +53.0 ps, +2.2 ps (1.2: +59, +2) | +53.0 ps, +2.2 ps (1.2: +59, +2) | R-036, `9be2e56` |
| demux band inputs, earliest arrival (FF) | at least 20 ps | 20.8 ps (1.2: 26) | 23.8 ps (1.2: 22) | R-036, `9be2e56` |
| die area: sublink, demux, top | at most 5,820, 20,200 and 57,200 um2 | 5,764.5, 19,994.0 and 56,657.7 um2 | 5,764.5, 18,621.9 and 54,391.4 um2 | R-036, `9be2e56` |
| utilisation at placement, spares included: sublink, demux | 56% (A), 45% (A) and 48% (B), within a point | 56.17%, 45.17% | 56.17%, 48.55% | R-036, `9be2e56` |
| routed cells: sublink, demux, top own | about 108,000 in all | 16,566, 38,289, 8,107 (112,660 with four sublinks) | 16,566, 39,281, 8,269 (113,814) | R-036, `9be2e56` |
| SLVT share: sublink, demux, top | at most 32% | 15.2%, 21.8%, 12.7% | 15.2%, 24.1%, 12.8% | R-036, `9be2e56` |
| channels between partitions | at most 12 um | 12.000 um | 12.000 um | R-036, `9be2e56` |
| static IR drop in the partitions (command) | at most 1% | 0.47% sublink, 0.55% demux | 0.50% demux | R-036, `9be2e56` |
| static IR drop at the top (command), VDD, VSS | at most 2% | 1.16%, 1.17% | 1.16%, 1.17% | R-036, `9be2e56` |
| the same by `make top-ir` (cross-check, demux's own current) | at most 2% | 0.80%, 0.80% | 0.80%, 0.80% | R-036, `9be2e56` |
| DRC, LVS, router | clean | clean at every level | clean at every level | R-036, `9be2e56` |
| rx_gbps | at least 1,150 | 1,151.8 | 1,151.8 | R-036, `9be2e56` |
| replay_latency_cycles | at most 14 | 11 | 11 | R-036, `9be2e56` |
| coverage (lines, branches), mutants caught (all, control), top's bench | at least 90%, 90%, 85% and 70% | 100%, 100%, 30 of 30, 19 of 20 | the same | R-036, `9be2e56` |
| equivalence of the final netlists, full proof, spare flops compared | every level | sublink 953 of 953 points, demux 3,466 of 3,466, top 3,184 of 3,184; 16, 38 and 18 spare flops | demux 3,466 of 3,466, top 3,184 of 3,184 | R-036, `9be2e56` |
| scan shift through every chain, four-state reset check | pass | pass | pass, through revision A's chains | R-036, `9be2e56` |
| pins against revision A | only the east pins move, by 13.2 um, and each revision's straps over its demux | n/a | pass | R-036, `9be2e56` |

Open, with cause: nothing fails. Thinner than release 1.2, all met:

- the sublink's setup (+3.55 ps) and the demux's in revision B (+6.52 ps),
  both on PHY or band port paths, whose margin the port budget and the
  clock tree's arrival at the port register set;
- the top's setup in revision A (+113.6 ps), on a path along the whole band,
  and flat setup (+53.0 ps, was +59);
- the earliest arrival at the demux's band inputs in revision A, 20.8 ps
  against the 20 ps that the demux's constraints promise (was 26 ps).

The thin margins of release 1.2 grew or held: demux A hold +2.43 ps (was
+0.8), the shortest chain link +5.11 ps (was +1.84), the sublink's hold
+1.14 ps (was +1.1). Control mutant 109 of the top (the deskew clear held at
0) survives, listed since run R-005 as a weakness of the bench: a clear
lasts at least two cycles, so the pins show no difference. The sign-off
command's structure check finds nothing among the spare cells, and an
allow entry that names them fails as matching nothing, so each
configuration lists them in a note. `make equiv-faults` still names release
1.0's nets and was not run on these layouts. Two make calls started
together for revisions A and B of one level race on revision A's checksum
files ([tools/README.rst](tools/README.rst)).

The hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, a stand-alone SDC of each mode and corner, the spare cell
list, and the sign-off command's timing and IR reports) come from
`make handoff REV=a` and `make handoff REV=b` on the release run's build
folder (run R-037, with the hand-off's own fix of commit `ddabfe4`), and are
not committed.
[doc/integration.rst](doc/integration.rst) describes them for chip
integration, with the spare cells and the ECO history.

## Earlier releases

Each release is rebuilt, with its sign-off, by `git checkout` of its
release commit and `make signoff` in an empty build folder:

| release | run | commit | what it was |
|---|---|---|---|
| 1.2 | R-033 | `df44fbd` | release 1.1's tops with a power grid ECO that closed the command's IR check; every level SIGNOFF PASS |
| 1.1 | R-029 | `b953c89` | release 1.0's layouts with the functional ECO on both tops (`SEQ_ERRORS`), shift constraints that time every chain link, full equivalence proofs; tops SIGNOFF OPEN on the IR `tool:` rows |
| 1.0 | R-022 | `aae13c7` | both revisions laid out from RTL; tops SIGNOFF OPEN on the IR `tool:` rows |

Release 1.2's `make signoff` also rebuilds releases 1.0's and 1.1's layouts
on the way, byte for byte. This commit holds none of their ECO stages.

RTL freeze: the RTL was frozen at commit `c6c0cbd`. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.
Release 2.0 changed it twice: release 1.1's functional ECO (runs R-025 and
R-029) and the spare cell groups.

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
| `make spare-reach LEVEL=... REV=a` | spare count, the spares in use, area share, and the largest distance from a register of the level to a free spare group and to a free spare flop, against the budgets (`SPARE_STAGE=ring` for a top after the metal ECO) |
| `make spare-list LEVEL=... REV=a` | the hand-off list of spare cells: type, place, used or free, the tie of each input, the chain and clock of each flop, and the used and free cells of each group |
| `make spare-tests` | bad copies of a small level that the two spare checks must fail on |
| `make top-ir REV=a` | the top's drop over the demux with the demux's current where its own run draws it, a cross-check of the command's figure |
| `make ir-image REV=a` | the sign-off command's drop over a top as a picture, one a net |
| `make shift-links LEVEL=... REV=a` | every scan flop's clock edge and every chain link's hold in shift, in OpenSTA |
| `make equiv-final LEVEL=... REV=a` | proof of a level's routed netlist against its RTL, with every compare point decided |
| `make equiv-faults REV=a` | copies of the final netlists with one gate changed, found by a query in each netlist, which the proofs must catch; `EQUIV_FAULTS_STAGE=ring` takes the top after the metal ECO, with a fault on a spare gate in use |
| `make base-gds` | the five GDS files of release 2.0 against run R-036's checksums |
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
