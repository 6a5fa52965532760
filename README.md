# Unity-RXL

Unity-RXL is the receive link layer of one GPU-to-switch scale-up port. It
takes one 1,024-bit flit per cycle from the PHY at 1.125 GHz on four
sublinks of four 64-bit lanes, aligns and deskews the lanes, checks each
flit's CRC and sequence number, asks the transmit layer for a go-back-N
replay when a flit is bad, and hands the packets to the switch on an 896-bit
bus in eight virtual channels. It is built in the ASAP7 PDK as three
hardened levels: `rxl_sublink` (placed four times), `rxl_demux` and
`rxl_top`.

![rxl_top, revision A, as routed in release 2.0, the base that release 2.1 changes in metal alone, with the spare groups marked in the band](runs/img/rxl_top_routed.png)

## Release 2.1, the signed-off release

Release 2.1 is the signed-off release. It is the run R-039: `make signoff`
once from a clean checkout of commit `749dacd`, with an empty build folder
(exit 0, no failed check). Main has moved on since (section "Main since
release 2.1" below), and release 2.1 rebuilds from its own commit. It
rebuilt release 2.0's five layouts and found their GDS equal to run R-036's,
applied the patches in `eco/` to a copy, ran the ring ECO on both tops, ran
the sign-off command on every level (the tops through
`signoff/rxl_top_ring.toml`, and revision B's second frozen check) and then
the project's own checks on the fixed tops. Timing is the sign-off
command's, with extracted parasitics, 5% OCV and 27 ps (setup) and 8 ps
(hold) of uncertainty.

What changed since release 2.0:

- **Ports on one register ring are addressed by their place on it.** A
  block serves a frame whose command word arrives with node 0, and every
  command word leaves with its node field one less, so that the twelve
  ports of a GPU on one ring serve nodes 0 to 11 ("Unity-RXL interface",
  section "Register ring"). Up to release 2.0 every port served node 0. The
  ring's controller must leave an idle ring cycle after any ring reset.
- **A metal-only ECO on the spare gates.** Release 2.0's base layers are
  kept. In each top, 23 spare gates of groups 0 to 3 (20 in the logic and
  three buffers as repeaters) make the decrement,
  seven inputs of the frame compare move to the other polarity of their
  flop, and 56 (A) or 57 (B) nets are routed again on M2 to M7. No cell is
  added, removed, resized or moved, the partitions' GDS are release 2.0's,
  and both revisions take the same change on the same instances. The
  mapping, gate by gate, is in run R-038.
- **RTL and bench as patches.** In release 2.1's commit, `rtl/`, the
  bench, the model and the vectors stay release 2.0's. The change is
  `eco/ring_address_rtl.patch` and `eco/ring_address_bench.patch`, which
  `make eco-copy` applies to a copy, with new ring tests, a ring of twelve
  nodes and the reset check's new expectation. Each new test fails on
  release 2.0's RTL (`make eco-frozen`). Main has since folded both
  patches into its sources.
- **Checks.** `make equiv-faults` finds its faults by query and runs on the
  fixed tops, with a fault on a used spare gate. A layout recipe holds its
  folder's lock, so two make calls for revisions A and B of one level take
  turns. The spare checks tell used spares from free ones.

| level | revision A | revision B |
|---|---|---|
| `rxl_sublink` (release 2.0's layout) | SIGNOFF PASS | the same layout (SIGNOFF PASS) |
| `rxl_demux` (release 2.0's layout) | SIGNOFF PASS | SIGNOFF PASS |
| `rxl_top` after the ring ECO | SIGNOFF PASS | SIGNOFF PASS, and its netlist is revision A's |

Every level of both revisions is signed off, with nothing pending.

| spare cells | groups, cells | used by release 2.1 | free (gates and flops, ties not counted) | reach to a free group, to a free flop (budget 30 and 40 um), A / B | run, commit |
|---|---|---|---|---|---|
| `rxl_sublink` | 16, 160 | none | all | 15.9 um, 18.2 um | R-039, `749dacd` |
| `rxl_demux` | 38, 380 | none | all | 25.3 / 25.3 um, 29.1 / 26.6 um | R-039, `749dacd` |
| `rxl_top` | 9, 90 | 23 gates of groups 0 to 3 (every XOR2, AO22, NAND2, NOR2, INV and BUF there) | 49: groups 0 to 3's flops, groups 4 to 8 whole | 27.2 / 27.0 um, 30.5 / 30.3 um | R-039, `749dacd` |

| target | specification | revision A | revision B | run, commit |
|---|---|---|---|---|
| setup (SS), hold (FF), func and shift: sublink | met | +3.55 ps, +1.14 ps (2.0: the same layout) | same layout | R-039, `749dacd` |
| the same, demux | met | +5.29 ps, +2.43 ps (2.0: the same layout) | +6.52 ps, +3.67 ps (the same layout) | R-039, `749dacd` |
| the same, top after the ECO (func; shift setup about 4.7 ns) | met | +113.6 ps, +8.97 ps (2.0: +113.6, +8.97) | +126.1 ps, +8.21 ps (2.0: +126.1, +8.18) | R-039, `749dacd` |
| hold of the scan chain links in shift (FF), flat over the top | met, every link timed | +5.11 ps, 18,897 of 18,897 (2.0: +5.11) | +5.11 ps, 18,897 of 18,897 (2.0: +5.11) | R-039, `749dacd` |
| flat timing across the levels, setup (SS) and hold (FF) | met | +53.0 ps, +2.2 ps (2.0: the same) | +53.0 ps, +2.2 ps (2.0: the same) | R-039, `749dacd` |
| demux band inputs, earliest arrival (FF) | at least 20 ps | 20.9 ps (2.0: 20.8) | 23.8 ps (2.0: 23.8) | R-039, `749dacd` |
| ECO frozen: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; the trial's count | 0, 0, 0, 0; 56 (bound 56) | 0, 0, 0, 0; 57 (bound 57) | R-039, `749dacd` |
| ECO: longest new net, worst slew on a new net | slew at most 320 ps | 130.0 um, 209.4 ps | 124.7 um, 211.2 ps | R-039, `749dacd` |
| revision B's fixed netlist against revision A's (ports, logic) | unchanged | n/a | 0 changes | R-039, `749dacd` |
| die area: sublink, demux, top | at most 5,820, 20,200 and 57,200 um2 | 5,764.5, 19,994.0 and 56,657.7 um2 | 5,764.5, 18,621.9 and 54,391.4 um2 | R-039, `749dacd` |
| utilisation at placement, spares included: sublink, demux | 56% (A), 45% (A) and 48% (B), within a point | 56.17%, 45.17% | 56.17%, 48.55% | R-039, `749dacd` |
| routed cells: sublink, demux, top own | about 108,000 in all | 16,566, 38,289, 8,107 (112,660 with four sublinks) | 16,566, 39,281, 8,269 (113,814) | R-039, `749dacd` |
| SLVT share: sublink, demux, top | at most 32% | 15.2%, 21.8%, 12.7% | 15.2%, 24.1%, 12.8% | R-039, `749dacd` |
| channels between partitions | at most 12 um | 12.000 um | 12.000 um | R-039, `749dacd` |
| static IR drop in the partitions (command) | at most 1% | 0.47% sublink, 0.55% demux | 0.50% demux | R-039, `749dacd` |
| static IR drop at the top (command), VDD, VSS | at most 2% | 1.16%, 1.17% | 1.16%, 1.17% | R-039, `749dacd` |
| the same by `make top-ir` (cross-check, demux's own current) | at most 2% | 0.80%, 0.80% | 0.80%, 0.80% | R-039, `749dacd` |
| DRC, LVS, router | clean | clean at every level | clean at every level | R-039, `749dacd` |
| rx_gbps | at least 1,150 | 1,151.8 | 1,151.8 | R-039, `749dacd` |
| replay_latency_cycles | at most 14 | 11 | 11 | R-039, `749dacd` |
| coverage (lines, branches), mutants caught (all, control), top's bench on the patched copy | at least 90%, 90%, 85% and 70% | 100%, 100%, 30 of 30, 19 of 20 | the same | R-039, `749dacd` |
| equivalence of the final netlists, full proof, spare flops compared | every level | sublink 953 of 953 points, demux 3,466 of 3,466, fixed top against the patched RTL 3,184 of 3,184; 16, 38 and 18 spare flops | demux 3,466 of 3,466, fixed top 3,184 of 3,184 | R-039, `749dacd` |
| faults the proofs must catch (`make equiv-faults`), a used spare gate among them | every fault fails the proof | 5 of 5 | 5 of 5 | R-039, `749dacd` |
| new ring tests on release 2.0's RTL (`make eco-frozen`) | each fails on its own fault | the addressing run and the ring of twelve fail | the same RTL | R-039, `749dacd` |
| scan shift through every chain, four-state reset check on the patched RTL and the fixed top | pass | pass | pass, through revision A's chains | R-039, `749dacd` |
| pins against revision A | only the east pins move, by 13.2 um, and each revision's straps over its demux | n/a | pass | R-039, `749dacd` |

Open, with cause: nothing fails. These are listed as weaknesses or thin
figures, all met:

- **Thin margins, unchanged from release 2.0.** The sublink's setup
  (+3.55 ps) and revision B's demux setup (+6.52 ps) are on PHY or band port
  paths, whose margin the port budget and the clock tree's arrival at the
  port register set. The demux A band-input arrival is 20.9 ps against the
  20 ps promise. At the top the sign-off command's minimum-period check on
  revision B's demux clock pin reads +0.004 ps at SS, as in release 2.0.
  Run R-041 found it an artefact of how the demux view was written (its
  register paths need 793.9 ps), and main's views are written another way.
  Release 2.1's hand-off views keep the artefact, so its tops' views state
  the clock period as their least period at SS.
- **The spares near the ring are spent.** Groups 0 to 3, nearest the ring at
  the band's west end, have no gate left; the next fix there must reach
  group 4, 165 um east. That is a finding for the next base's spare plan.
- **Tests.** No mutant of the draw falls in the ring's new logic, which the
  addressing phases cover. The ring of twelve runs on the RTL only.
  Control mutant 109 (the deskew clear held at 0) survives, listed since
  run R-005: a clear lasts at least two cycles, so the pins show no
  difference. The counter read rule is checked at the pins only through a
  ring reset, and the synchronizers' extra-edge margins are derived.
- **Spares in the sign-off configurations.** The command's structure check
  finds nothing among the spare cells, and an allow entry that names them
  fails as matching nothing, so each configuration lists them in a note.
- **A ring reset of one port alone.** A port reset alone in mid-traffic
  misframes the ring until the controller's next idle cycle, and a port
  downstream can take a data word as a write. The interface requires a
  port's ring reset to reach the controller.

The hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, a stand-alone SDC of each mode and corner, the spare cell
list with each spare used or free, and the sign-off command's timing and IR
reports) come from `make handoff REV=a` and `make handoff REV=b` on the
release run's build folder (run R-040), and are not committed. The top's
views are the fixed top's. [doc/integration.rst](doc/integration.rst)
describes them for chip integration, with the ring's addressing for a
chain of ports, the spare cells and the ECO history.

## Main since release 2.1

Main carries three things beyond release 2.1, for the first part of release
3.0, a power recovery on a new base. None of them is a release.

- **Release 2.1's function in the sources** (commit `9d5b881`). The two
  patches are applied to `rtl/`, `tb/`, `model/` and `checks/`, which equal
  release 2.1's patched copy file for file. The ring's runs and the ring of
  twelve are ordinary runs of `make sim`. The top now synthesizes the
  decrement from the RTL, so every spare group is free again.
- **Power runs in the bench** (commits `104533d` to `8953da1`). The
  workload prints the window of its traffic phase, and two runs load the
  link as a quiet GPU does: `light_load` and `idle_link` (section
  "Testbench" below).
- **A configuration for each load, and the baseline** (run R-041). Every
  level of both revisions has a sign-off configuration for each power run
  (`signoff/rxl_*_load.toml` with `signoff/load.*.toml`). The baseline is
  every level laid out from main's RTL with release 2.0's flow and settings.
  Every level of both revisions is SIGNOFF PASS there. The sublink and demux
  are release 2.0's layouts, and the tops are new (setup +86.0 ps and
  +103.5 ps, hold +7.76 ps and +7.33 ps, all met).

The block's power in the baseline (run R-041, sign-off command, TT). Every
figure holds the register files' Liberty model and is an estimate:

| level, revision | whole run | sustained | light | idle |
|---|---|---|---|---|
| `rxl_sublink` | 48.99 mW | 51.01 mW | 46.80 mW | 38.10 mW |
| `rxl_demux`, A / B | 168.13 / 168.59 mW | 171.91 / 172.46 mW | 160.46 / 160.67 mW | 150.16 / 150.22 mW |
| `rxl_top` (the block), A / B | 367.45 / 367.89 mW | 379.81 / 380.33 mW | 350.10 / 350.31 mW | 303.55 / 303.63 mW |

At every load, 181.8 mW goes to the register files' clock pins (their
Liberty model charges them whether a file is enabled or not) and 104 mW to
the specification's fixed share. The standard cells draw 86.8 mW sustained,
59.5 mW at the light load and 13.9 mW at idle. Clock gates on the register
files' clock pins could save about 32 mW at the light load and 182 mW at
idle, and nothing sustained. R-041 gives the breakdown at every level and
load and the table of levers that part 2's targets will come from.

## Earlier releases

Each release is rebuilt, with its sign-off, by `git checkout` of its
release commit and `make signoff` in an empty build folder:

| release | run | commit | what it was |
|---|---|---|---|
| 2.1 | R-039 | `749dacd` | release 2.0's layouts with the ring's positional addressing made in metal on both tops' spare gates; every level SIGNOFF PASS (section "Release 2.1" above) |
| 2.0 | R-036 | `9be2e56` | a new base of every level laid out from the RTL with spare cells, release 1.1's change in the RTL and release 1.2's straps in the top's grid; every level SIGNOFF PASS |
| 1.2 | R-033 | `df44fbd` | release 1.1's tops with a power grid ECO that closed the command's IR check; every level SIGNOFF PASS |
| 1.1 | R-029 | `b953c89` | release 1.0's layouts with the functional ECO on both tops (`SEQ_ERRORS`), shift constraints that time every chain link, full equivalence proofs; tops SIGNOFF OPEN on the IR `tool:` rows |
| 1.0 | R-022 | `aae13c7` | both revisions laid out from RTL; tops SIGNOFF OPEN on the IR `tool:` rows |

Release 1.2's `make signoff` also rebuilds releases 1.0's and 1.1's layouts
on the way, byte for byte, and release 2.1's rebuilds release 2.0's and
checks it against run R-036's checksums. Main holds none of the ECO stages
of releases 1.1, 1.2 and 2.1.

RTL freeze: the RTL was frozen at commit `c6c0cbd`. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.
Release 2.0 changed it twice: release 1.1's functional ECO (runs R-025 and
R-029) and the spare cell groups. Main changed it once more, with release
2.1's ring addressing, which release 2.1 made as a patch and a metal ECO.

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
testbench, mutant and coverage checks on the RTL, every bench run and the
ring of twelve in the simulator, synthesis of every level, the demux
partition through placement with its scan chains, the equivalence check of
that netlist against the RTL, early sign-off of every level and the check
of the floorplan and scan targets, with the faults that the targets check
and the spare cell checks must catch. Other targets:

| target | what it does |
|---|---|
| `make sim`, `make sim-poppy` | every testbench run, two-state and four-state |
| `make sim-misses` | the known misses (`marker_ambiguous`), which fail on the current RTL |
| `make model` | the protocol model check (outside CI, about six minutes) |
| `make synth-LEVEL` | synthesis of one level |
| `make place LEVEL=... REV=a` | floorplan to placement of one level |
| `make check-floorplan LEVEL=... REV=a` | the floorplan and scan targets |
| `make gds LEVEL=... REV=a`, `make views ...` | one level to GDS, and a partition's LEF and Liberty |
| `make signoff` | every level of both revisions from the RTL to GDS, the demux's GDS against run R-036's checksums, the sign-off command on every level, the power check of every level at each load (`make power-loads`), revision A's breakdowns, their excerpts and the levers, then `make signoff-checks` (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff-checks` | scan shift, the chain links' shift timing, the reset check on the RTL and the synthesized netlists, targets, the spare cells' reach and their checks' own tests, flat timing, the top's drop over the demux, the pin comparison between the revisions, the sublink's GDS in both tops, the equivalence proofs and their faults, and the tops' spare lists |
| `make spare-reach LEVEL=... REV=a` | spare count, the spares in use, area share, and the largest distance from a register of the level to a free spare group and to a free spare flop, against the budgets |
| `make spare-list LEVEL=... REV=a` | the hand-off list of spare cells: type, place, used or free, the tie of each input, the chain and clock of each flop, and the used and free cells of each group |
| `make spare-tests` | bad copies of a small level that the two spare checks must fail on |
| `make top-ir REV=a` | the top's drop over the demux with the demux's current where its own run draws it, a cross-check of the command's figure |
| `make ir-image REV=a` | the sign-off command's drop over a top as a picture, one a net |
| `make shift-links LEVEL=... REV=a` | every scan flop's clock edge and every chain link's hold in shift, in OpenSTA |
| `make equiv-final LEVEL=... REV=a` | proof of a level's routed netlist against its RTL, with every compare point decided |
| `make equiv-faults REV=a` | copies of the final netlists with one gate changed, found by a query in each netlist, which the proofs must catch (`EQUIV_FAULTS_SPARE` names a used spare gate for a fault of its own) |
| `make base-gds` | the demux's GDS files against run R-036's checksums, since its RTL and flow are release 2.0's |
| `make target-faults LEVEL=...` | copies of a placement with faults that the targets check must catch |
| `make congestion-image LEVEL=...` | the global route's congestion of a placement as a picture |
| `make power-loads` | the power check of every level and revision at the sustained, light and idle loads, partitions first, each top with its partitions' figures of the same load (`checks/partition_power.py`) |
| `make power-breakdown POWER_RUN=build/signoff/NAME` | one level's sign-off power by part (clock network, registers' clock pins, registers, logic, register files, fixed share, partitions) with its largest instances and nets, in `build/power/NAME`; fails when the parts miss the command's power_mw by more than 0.5% |
| `make power-breakdowns`, `power-excerpts` | the breakdown of revision A's nine load runs, and their copies in `runs/power` |
| `make power-levers` | the block's power by part at each load, and what each lever could save, estimated from the measured activity |
| `make handoff REV=a`, `REV=b` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, a stand-alone SDC of each mode and corner, the spare cell list) and the sign-off's timing and IR reports |

The project needs the installed `signoff` command, which is its sign-off,
and the EDA tools named in [tools/README.rst](tools/README.rst), with the
ASAP7 platform under `$FLOW_HOME`. `build/` holds every generated file and
is never committed.

## Testbench

The self-checking testbench `rxl_tb` drives the block from a far-end model
and checks every output against the bench's own receiver and switch models.
A run is chosen with `+test=NAME`. The sign-off command runs the twelve runs
of `design.json`, which is the most it takes, and `make sim` and
`make sim-poppy` run those and the further runs below, all but the known
miss `marker_ambiguous`.

| run | load | window figures | what it checks |
|---|---|---|---|
| `workload` | full rate, packets of 7 to 63 sectors on all eight channels | `workload_window_start_ns`, `workload_window_end_ns`, `workload_window_cycles` (8,192) | `rx_gbps` at least 1,150, every packet delivered in order, no replay but the training's |
| `light_load` | a quarter of the flit slots, in the workload's packet mix | `light_window_start_ns`, `light_window_end_ns`, `light_window_cycles` (8,192), and `light_gbps` | every packet delivered in order, no error and no replay, a quarter of the window's flit slots carry data |
| `idle_link` | none, `phy_valid` low with the link up and the switch credits held | `idle_window_start_ns`, `idle_window_end_ns`, `idle_window_cycles` (4,096) | no beat on the switch bus and no replay request in the window, and a burst after it still gets through |
| `replay_latency` | full rate with eight CRC errors at zero skew | none | `replay_latency_cycles` at most 14 |
| `skew` | full rate at up to 60 words of skew, and beyond, then trainings with the AM pattern in the null flits of one lane of each sublink | none | trainings at every lane skew, skew errors, realignment, the lane lock with the pattern's hits near the markers (repeating their offset, told apart only by the next marker group, or alone in the lane's history) |
| `short_packets` | one- and two-sector packets, then one channel | none | no loss, the single-channel rate, every header rank at every queue entry, the credit loop at 60 words of skew |
| `replay` | full rate with lost, repeated and bad flits | none | replay requests, withdrawal, the timer, stale totals, `SEQ_ERRORS` |
| `credits` | the `idle` run's phases, then credit-limited traffic, then four lane lock trainings | none | slots filled with no switch credit, the receive part of the credit loop, switch credit, descriptor and slot overflows, blocked channels, and the lock under a dense pattern, with two candidates at the first marker, and with the pattern on three lanes before the first marker slice |
| `realign` | full rate with broken markers and a FIFO overflow | none | `REALIGNS`, every bit offset on every lane, a flit lost in training |
| `core_reset` | full rate across core resets | none | a reset in mid-packet, grants taken by the training that their write starts, a burst lost in training, every grant bit |
| `ring` | the `ring_reset` run's phases, then ring frames | none | ring resets, positional addressing, registers, counter snapshots |
| `vectors` | the reference model's flit stream, then six lane lock trainings | none | the switch bus and events against the model, and the lock with the pattern on one lane of each sublink, each lane in turn at every marker age, across gaps in `phy_valid`, and with the pattern on two lanes |

The further runs are `idle` and `ring_reset`, whose phases open `credits` and
`ring`, and `seq_errors` and `ring_address`, which are phases of `replay` and
`ring`. The ring of twelve is a bench top of its own (`rxl_ring_chain_tb`).
The directed phases `blocked_channels`, `stale_totals`, `duplicates`,
`training_gap`, `marker_spacing` and `credit_loop` can also be run alone.

The lane lock trainings that end `vectors` and `credits` are in
`tb/rxl_tb_lock.svh`, which `rxl_tb` includes. Each starts after a core
reset, with random bit offsets and no skew between the sublinks. In each
sublink three lanes share one skew and the odd lane is set 0 to 3 words off
them, so that its marker is 3 to 9 words old when the group is judged, and
the marker pattern is placed in null flits of that lane at chosen words.
The first marker comes 24 words into the search. A sublink that locks on it
writes the second into its FIFO, and the link aligns on the third. Each
training checks the marker on which the link aligns (the third, or the
fourth where the first group leaves two candidates) and `REALIGNS`.

| training | pattern on the odd lane | aligns on |
|---|---|---|
| four in `vectors` | one word before the group is judged, out of its reach, at each of the first four markers, on the block boundary in one sublink of each training, and in the last with `phy_valid` low in every other cycle up to the third marker | third marker |
| late lane, in `vectors` | the same with the odd lane's marker 3 to 5 words old, at the first marker only | third marker |
| two lanes, in `vectors` | lanes 0 and 1 of sublink 3, out of reach of the first group, which then has too few single hits | fourth marker |
| dense, in `credits` | every 7, 9, 1 and 2 words off the block boundary, a hit in reach of the first group | third marker |
| two candidates, two in `credits` | a second lone hit in reach of the first group, gone at the second, or back at another word at every group (sublink 3 of the first training, sublinks 0 to 2 of the second) | fourth marker |
| three lanes, in `credits` | lanes 0 to 2 of sublink 1 on the block boundary, 24 words after the first marker | a later marker, with `REALIGNS` 1 |

Five mutants of the sublink's draw survive these runs, because no change at
the top's pins follows from them.

| mutant | change | why the pins can't show it |
|---|---|---|
| 6 | the test pin of lane 0's FIFO write gate held high | the write address and data registers then load in every cycle, but the register file reads them only with its write enable, and they hold the written values then |
| 13 | lane 2's FIFO read enable allowed for a cycle at each clear | the extra read of address 0 only changes the register file's read output, which is captured only in the cycle after a pop, and that pop reads again |
| 91 | lane 3's FIFO read request held high | the same, a read in every cycle with an entry shown, captured only after a pop |
| 107 | the FIFO's read allowance held high | the top pops only entries that the flags have shown, which the allowance already permits |
| 16 | lane 3 left out of the confirmed flag | the first slice with the marker on lanes 0 to 2 alone raises the realignment either way, and the top ignores the sublink's further pulses while it retrains |

Eight more runs hold the four receive faults found in testing and the
cases around them. They are not in `design.json`, whose list is full.

| run | what the far end and the switch do | what it checks |
|---|---|---|
| `ready_credit` | one `sw_credit` pulse on channel v in the cycle that ends at edge v + 1 after `core_rst_n` is released, then one packet on each channel | a pulse is counted exactly when `sw_ready` was high in its cycle |
| `ready_credit_skew` | the same, with the demux partition's reset synchronizer released one edge early and then one edge late | the same |
| `marker_data` | 45 data flits with the AM pattern on one to three lanes of a sublink, on an aligned link with permuted lane maps, lane skew and bit offsets | every flit accepted in time, every packet delivered as sent, `REALIGNS` 0 |
| `marker_training` | one training a case, with the AM pattern in the null flits of one lane: across two words in every pair of flits, or at the block boundary in a flit near the first marker, or two flits before every marker and four words from the last lane's marker; and a lane that slips a bit early in the training | alignment within 16 marker intervals, `REALIGNS` 0 where there is no slip, then data |
| `marker_ambiguous` | one training a case, with the AM pattern at the block boundary of one lane one or three flits from every marker, within 3 words of every lane's marker at fixed lane skews | the same as `marker_training`; a known miss, run by `make sim-misses` alone |
| `config_write` | lane maps written inside a training, then each configuration register written on an aligned, idle link | the training after the alignment takes the maps, and every write starts a training (seen as its replay request) that takes it, with `REALIGNS` 0 |
| `ring_reset_realign` | lane maps of 0xB1, a ring reset alone, a marker with one lane wrong, then the maps written again | flits accepted again with no core reset, `REALIGNS` 1 |
| `write_sweep` | thirty writes of `REPLAY_TIMEOUT` with its own value on an aligned, idle link, each at a different place between two markers | every write starts a training, and `REALIGNS` does not move |

`ready_credit_skew` moves the demux reset by forcing its synchronizer's
output from `tb/rxl_reset_skew.sv`. Only `make sim` and `make sim-poppy`
compile that file, because the sign-off command's bench must not reach
inside the design and also runs on netlists, and the run fails if the reset
was not moved. `marker_training` runs one case alone with `+pattern_lane=`
and any of `+pattern_shift=`, `+pattern_near=`, `+pattern_count=`,
`+pattern_period=`, `+pattern_phase=`, `+pattern_lane_skew=`,
`+pattern_offsets=`, `+pattern_spacing=` and `+slip_interval=`. Every run
takes `+seed=` for the bench's generator.

`marker_ambiguous` fails on the current RTL and is a known miss. It stays
out of `make sim`, `make sim-poppy` and CI, and `make sim-misses` runs it
and fails while it fails. In each of its three cases the lane shows two hits
within 3 words of the other lanes' markers, at the same offset and alike at
every marker group, so the lock can't tell the marker from the data. The
sublink never locks and no realignment event is raised, although "Unity-RXL
interface", section "Link training", says that data on one lane can't hold
the sublink off its markers.

With this bench the sign-off command's mutant check on the top catches 30
of 30 mutants over all modules and 20 of 20 in control logic. The skew
run's lock phase alone catches four of them, all in the sublink's lock: the
fourth lane's hit at one age read from another lane, one age's repeat flag
inverted, the pending group's hits loaded in every cycle, and a group
judged with fewer than three lanes.

The draw before the RTL's last change also held a mutant that no test at
the pins can catch. It holds the read enable of packet buffer bank 0 high
when a beat starts at another bank and does not reach bank 0
(`read_enable_next` in `rxl_demux_read`). The extra read changes only the
sectors of `sw_data` at and above `sw_count`, which "Unity-RXL interface",
section "Packet buffer and switch bus", leaves undefined. It also reads a
slot in the cycle that writes it, which the register file's collision
assertion reports in `short_packets`, `credits` and `vectors` under
`make sim`. The sign-off command reads the RTL without its assertions, so
there the mutant survives.

The three power runs print their windows in ns of simulation time, at the
first and last `core_clk` rising edge of the window, so that the sign-off
command's power check can be framed by name (for example
`from_ns = "light_window_start_ns"`). Each half period is rounded to whole
picoseconds, so the simulated period is 0.888 ns and a window of 8,192 cycles
spans 7,274.5 ns. The windows are taken at the pins, because the bench does
not look inside the design.

- The workload's window starts at the edge that puts the first block of its
  traffic phase on `phy_data` and runs for the 8,192 cycles of `rx_gbps`.
- The light load places one data flit at a random slot in every group of four
  flit slots, from the bench's fixed seed. Its window opens 256 blocks after
  the first block at that load reached the pins, and the load goes on until
  the window has closed. `light_gbps` is counted as `rx_gbps` is, from the
  data flits on the pins in the window.
- The idle link is the interface's ("Unity-RXL interface", section
  "Alignment marker"): `phy_valid` low on all four sublinks, no marker, and `phy_data`
  held at its last word. A short burst
  comes first, because after a training the receiver waits for a replay and
  its timer would otherwise ask for one every 256 cycles.

Each new run has a fault that it must fail on, set by a plusarg that the
list does not use: `+light_fault=drop` loses a data flit and
`+light_fault=reorder` swaps two packets of one channel in mid-window, and
`+idle_fault=data` or `+idle_fault=bad` sends a data flit or a bad null flit
in mid-window.

## Documents

The specification, the interface, the review table and the protocol model
check are in `doc/` (reStructuredText). Run records are in `runs/`.
