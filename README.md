# Unity-RXL

Unity-RXL is the receive link layer of one GPU-to-switch scale-up port. It
takes one 1,024-bit flit per cycle from the PHY at 1.125 GHz on four
sublinks of four 64-bit lanes, aligns and deskews the lanes, checks each
flit's CRC and sequence number, asks the transmit layer for a go-back-N
replay when a flit is bad, and hands the packets to the switch on an 896-bit
bus in eight virtual channels. It is built in the ASAP7 PDK as three
hardened levels: `rxl_sublink` (placed four times), `rxl_demux` and
`rxl_top`.

![rxl_top, revision A, as routed in release 2.4](runs/img/rxl_top_routed.png)

## Release 2.4

Release 2.4 is run R-049: `make signoff SIGNOFF_FLAGS=--record` once from a
clean checkout of commit `23bbe5f`, with an empty build folder, which ended
with exit 0. The sign-off command passes every level of both revisions, its
lock check included, the project's own checks pass, and `signoff/pending` is
empty. **Release 2.4 is signed off.**

The release mends two hangs of the link training on legal input, both in
the top's marker search (run R-048, review rows F8 and F9): `phy_valid` gaps
that spread one marker group over more than 64 cycles, and two or more lanes
of one sublink that slip together after its lock. The search window is now
counted in words, and a sublink that discards heads through two windows
without a marker head is a realignment event ("Unity-RXL interface",
section "Link training"). Only the top's RTL changed, so both tops were laid
out again, the sublink's GDS are release 2.3's and the demux's run R-036's,
byte for byte (`make base-gds`). Timing is the sign-off command's, with
extracted parasitics, 5% OCV and 27 ps (setup) and 8 ps (hold) of
uncertainty. The ECO stages of releases 1.1, 1.2 and 2.1 are kept in `eco/`
and `tools/eco_release_*`, outside the build and CI. Each runs from a
checkout of its release commit (`b953c89`, `df44fbd` and `749dacd`), as
[eco/README.rst](eco/README.rst) says. The lane lock patches of run R-044
apply to commit `3cd133c`. Release 2.4's hand-off views were not built;
`make handoff` builds them from the release's build folder.

The sign-off command's verdicts:

| level | revision A | revision B |
|---|---|---|
| `rxl_sublink` | SIGNOFF PASS | the same GDS (SIGNOFF PASS) |
| `rxl_demux` (release 2.0's layout) | SIGNOFF PASS | SIGNOFF PASS |
| `rxl_top` | SIGNOFF PASS | SIGNOFF PASS |

| spare cells | groups, cells | used | reach to a free group, to a free flop (budget 30 and 40 um), A / B | run, commit |
|---|---|---|---|---|
| `rxl_sublink` | 16, 160 | none | 16.0 um, 18.8 um | R-049, `23bbe5f` |
| `rxl_demux` | 38, 380 | none | 25.3 / 25.3 um, 29.1 / 26.6 um | R-049, `23bbe5f` |
| `rxl_top` | 9, 90 | none | 25.4 / 25.0 um, 28.7 / 27.9 um | R-049, `23bbe5f` |

| target | specification | revision A | revision B | run, commit |
|---|---|---|---|---|
| setup (SS), hold (FF), func and shift: sublink | met | +6.34 ps, +3.00 ps | the same layout | R-049, `23bbe5f` |
| the same, demux (release 2.0's layout) | met | +5.29 ps, +2.43 ps | +6.52 ps, +3.67 ps | R-049, `23bbe5f` |
| the same, top (func; shift setup 4.9 and 5.0 ns) | met | +128.5 ps, +8.59 ps | +71.2 ps, +7.22 ps | R-049, `23bbe5f` |
| hold of the scan chain links in shift (FF), flat over the top | met, every link timed | +3.0 ps, 20,342 of 20,342 | +0.9 ps, 20,342 of 20,342 | R-049, `23bbe5f` |
| flat timing across the levels, setup (SS) and hold (FF) | met | +40 ps, +3 ps | +40 ps, +1 ps | R-049, `23bbe5f` |
| demux band inputs, earliest arrival (FF) | at least 20 ps | 23.4 ps | 27.8 ps | R-049, `23bbe5f` |
| die area: sublink, demux, top | at most 5,820, 20,200 and 57,200 um2 | 5,764.5, 19,994.0 and 56,657.7 um2 | 5,764.5, 18,621.9 and 54,391.4 um2 | R-049, `23bbe5f` |
| utilisation at placement, spares included: sublink, demux | 56% (A), 45% (A) and 48% (B), within a point | 56.63%, 45.17% | the same sublink, 48.55% | R-049, `23bbe5f` |
| routed cells: sublink, demux, top own | about 108,000 in all | 17,484, 38,289, 8,000 (116,225 with four sublinks) | 17,484, 39,281, 7,854 (117,071) | R-049, `23bbe5f` |
| SLVT share: sublink, demux, top | at most 32% | 14.1%, 21.8%, 19.6% | 14.1%, 24.1%, 27.1% | R-049, `23bbe5f` |
| channels between partitions | at most 12 um | 12.000 um | 12.000 um | R-049, `23bbe5f` |
| static IR drop in the partitions (command) | at most 1% | 0.47% sublink, 0.55% demux | 0.50% demux | R-049, `23bbe5f` |
| static IR drop at the top (command) | at most 2% | 1.15% | 1.15% | R-049, `23bbe5f` |
| the same by `make top-ir` (cross-check, demux's own current) | at most 2% | 0.80%, 0.80% | 0.80%, 0.80% | R-049, `23bbe5f` |
| DRC, LVS, router | clean | clean at every level | clean at every level | R-049, `23bbe5f` |
| power, whole workload run (TT, estimate): sublink, demux, top | none | 48.07, 168.39, 364.08 mW | 48.07, 168.85, 364.74 mW | R-049, `23bbe5f` |
| rx_gbps | at least 1,150 | 1,151.8 | 1,151.8 | R-049, `23bbe5f` |
| replay_latency_cycles | at most 14 | 11 | 11 | R-049, `23bbe5f` |
| coverage (lines, branches), mutants caught (all, control): top, demux, sublink | at least 90%, 90%, 85% and 70% | 100%, 100%; 30 of 30, 20 of 20; 29 of 30, 20 of 20; 27 of 30, 18 of 20 | the same | R-049, `23bbe5f` |
| equivalence of the final netlists, full proof | every level | sublink 956 of 956 points, demux 3,466 of 3,466, top 3,184 of 3,184 | demux 3,466 of 3,466, top 3,184 of 3,184 | R-049, `23bbe5f` |
| faults the proofs must catch (`make equiv-faults`) | every fault fails the proof | every fault caught | every fault caught | R-049, `23bbe5f` |
| scan shift through every chain, four-state reset check on the RTL and the netlists | pass | pass | pass | R-049, `23bbe5f` |
| pins against revision A, and the sublink's GDS in both tops | only the east pins move, by 13.2 um; the same GDS | n/a | pass, pass | R-049, `23bbe5f` |

The sublink meets its utilisation with two choices that the layout needs.
Synthesis maps the sublink to the kit's xp cell sizes, which the kit's stock
flow bars to ease congestion, and the sublink's pass-through registers hold
every other stage as its complement, because the kit's flops have only an
inverting output (run R-045). The demux and the top keep the stock cell set.

Open, with cause:

- **The lane lock's open case** (`marker_ambiguous`, a known miss run by
  `make sim-misses`). Where one lane carries the AM pattern within 3 words
  of its marker at the same place at every group, the sublink does not lock
  and no realignment event is raised.
- **Mutants at the sublink.** Five survive the bench: 6, 12 and 15 of all
  logic and 91 and 107 of control (section "Testbench"). The limits are met.
- **A mutant at the demux.** Mutant 8 of all logic survives (a clock gate's
  clock pin inverted in one entry of queue 3), as one did at the demux in
  release 2.3, whose run did not name it. It was not looked into here. The
  limits are met (29 of 30).
- **Thin margins.** Revision B's flat hold (+1 ps, a `phy_data` input into
  sublink 3) and its chain links' hold (+0.9 ps at
  `u_error_counters.count[15]`), revision A's flat and chain hold (+3 ps),
  the sublink's hold (+3.00 ps) and setup (+6.34 ps), and the demux's setup
  (+5.29 ps and +6.52 ps).
- **The search's lost-marker event** for a sublink that never showed a
  marker head comes only at the second window that closes without it, about
  two marker periods after the slip. The bench's `marker_spread` cases can't
  start a sublink's gap more than its flight plus one to four words ahead of
  its marker, because the transmitter has not made the marker before then.
  The bench's receiver model can't follow a training longer than 8,192
  flits.
- **A bench fault on the aligned link.** Where a case's marker spacing is
  over 128 words, `link_up` sends one marker at once and the next at the
  case's spacing, so two markers go out 15 to 18 words apart (66 in the late
  slip case), against the interface's 128 at all times. This was seen by
  reading the bench and in a probe of it, not in a committed run. The design
  takes them, and no case was changed for it.
- **Carried over:** a port's ring reset alone in mid-traffic misframes the
  ring until the controller's next idle cycle; control mutant 109 of the
  earlier draws; the spares are listed in a note of each sign-off
  configuration, since an allow entry that names them matches nothing.

[doc/integration.rst](doc/integration.rst) describes the block for chip
integration.

## Power baseline

Run R-041 laid out main's RTL after release 2.1 with release 2.0's flow and
settings, as the baseline for a power recovery, with every level of both
revisions SIGNOFF PASS.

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
| 2.3 | R-046 | `7246d52` | the lost-marker realignment event and the sublink's area (complement-held registers, xp cell sizes), the sublink and the tops laid out again; every level SIGNOFF PASS, signed off; hand-off views in run R-047 |
| 2.2 | R-043 | `3cd133c` | four receive faults mended in the RTL, the sublink and the tops laid out again; every level SIGNOFF PASS, not signed off, since the sublink's utilisation (60.99%) missed its target |
| 2.1 | R-039 | `749dacd` | release 2.0's layouts with the ring's positional addressing made in metal on both tops' spare gates; every level SIGNOFF PASS (run R-039) |
| 2.0 | R-036 | `9be2e56` | a new base of every level laid out from the RTL with spare cells, release 1.1's change in the RTL and release 1.2's straps in the top's grid; every level SIGNOFF PASS |
| 1.2 | R-033 | `df44fbd` | release 1.1's tops with a power grid ECO that closed the command's IR check; every level SIGNOFF PASS |
| 1.1 | R-029 | `b953c89` | release 1.0's layouts with the functional ECO on both tops (`SEQ_ERRORS`), shift constraints that time every chain link, full equivalence proofs; tops SIGNOFF OPEN on the IR `tool:` rows |
| 1.0 | R-022 | `aae13c7` | both revisions laid out from RTL; tops SIGNOFF OPEN on the IR `tool:` rows |

Release 1.2's `make signoff` also rebuilds releases 1.0's and 1.1's layouts
on the way, byte for byte, and release 2.1's rebuilds release 2.0's and
checks it against run R-036's checksums. The ECO stages of releases 1.1,
1.2 and 2.1 are kept in `eco/` and `tools/eco_release_*`, and run from
their release commits.

RTL freeze: the RTL was frozen at commit `c6c0cbd`. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.
Release 2.0 changed it twice: release 1.1's functional ECO (runs R-025 and
R-029) and the spare cell groups. Release 2.2 changed it twice more: release
2.1's ring addressing, which release 2.1 made as a patch and a metal ECO,
and the mends of four receive faults found in testing (run R-042). Release
2.3 changed it twice: the lost-marker realignment event, for a hang found in
testing, and the sublink's complement-held registers, for its utilisation
target (run R-045). Release 2.4 changed the top's release search, for two
hangs of the training found in testing (run R-048).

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
| `make signoff` | every level of both revisions from the RTL to GDS, the demux's GDS against run R-036's checksums, the sign-off command on every level, the power check of every level at each load (`make power-loads`), revision A's breakdowns and the levers, then `make signoff-checks` (`SIGNOFF_FLAGS=--record` records the figures) |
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
| `realign` | full rate with broken markers and a FIFO overflow, then a training in which two lanes of the latest sublink slip after its lock while its `phy_valid` gaps cover the earliest copy of every marker group | none | `REALIGNS`, every bit offset on every lane, a flit lost in training, the lost-marker event of a sublink that carries no word when each group's search window opens (`REALIGNS` 1) |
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
| 12 | lane 2's FIFO read enable allowed for a cycle at each clear | the extra read of address 0 only changes the register file's read output, which is captured only in the cycle after a pop, and that pop reads again |
| 91 | lane 3's FIFO read request held high | the same, a read in every cycle with an entry shown, captured only after a pop |
| 107 | the FIFO's read allowance held high | the top pops only entries that the flags have shown, which the allowance already permits |
| 15 | lane 3 left out of the confirmed flag | the first slice with the marker on lanes 0 to 2 alone raises the realignment either way, and the top ignores the sublink's further pulses while it retrains |

Ten more runs hold the receive faults found in testing and the cases
around them. They are not in `design.json`, whose list is full.

| run | what the far end and the switch do | what it checks |
|---|---|---|
| `ready_credit` | one `sw_credit` pulse on channel v in the cycle that ends at edge v + 1 after `core_rst_n` is released, then one packet on each channel | a pulse is counted exactly when `sw_ready` was high in its cycle |
| `ready_credit_skew` | the same, with the demux partition's reset synchronizer released one edge early and then one edge late | the same |
| `marker_data` | 45 data flits with the AM pattern on one to three lanes of a sublink, on an aligned link with permuted lane maps, lane skew and bit offsets | every flit accepted in time, every packet delivered as sent, `REALIGNS` 0 |
| `marker_training` | one training a case, with the AM pattern in the null flits of one lane: across two words in every pair of flits, at one offset or at another one each time, or at the block boundary in a flit near the first marker, or two flits before every marker and four words from the last lane's marker; a lane that slips a bit early in the training; and a lane of a late sublink that slips two bits after that sublink's first marker slice, while the sublinks with short flights start a marker later | alignment within 16 marker intervals, `REALIGNS` 0 where there is no slip and at least 1 after the late slip, then data |
| `marker_ambiguous` | one training a case, with the AM pattern at the block boundary of one lane one or three flits from every marker, within 3 words of every lane's marker at fixed lane skews | the same as `marker_training`; a known miss, run by `make sim-misses` alone |
| `config_write` | lane maps written inside a training, then each configuration register written on an aligned, idle link | the training after the alignment takes the maps, and every write starts a training (seen as its replay request) that takes it, with `REALIGNS` 0 |
| `ring_reset_realign` | lane maps of 0xB1, a ring reset alone, a marker with one lane wrong, then the maps written again | flits accepted again with no core reset, `REALIGNS` 1 |
| `write_sweep` | thirty writes of `REPLAY_TIMEOUT` with its own value on an aligned, idle link, each at a different place between two markers | every write starts a training, and `REALIGNS` does not move |
| `marker_spread` | one training a case, with markers 200 to 300 words apart and `phy_valid` low for 10 to 30 cycles at the marker groups (every group or every other): the latest sublink from 20 or 50 words ahead of its marker, every other sublink right after its own, so that a group spans 66 to 90 cycles within 56 to 60 words of skew | alignment with `REALIGNS` 0, then data; the case fails if no group over 64 cycles wide reached the pins or the measured word skew passed 60 |
| `group_slip` | one training a case, with markers 128 to 160 words apart: two, three or four lanes of one sublink slip together by the same number of bits after its lock and before its first marker slice, in three fixed and three seeded random cases | a realignment event (`REALIGNS` 1), then alignment and data |

`ready_credit_skew` moves the demux reset by forcing its synchronizer's
output from `tb/rxl_reset_skew.sv`. Only `make sim` and `make sim-poppy`
compile that file, because the sign-off command's bench must not reach
inside the design and also runs on netlists, and the run fails if the reset
was not moved. `marker_training` runs one case alone with `+pattern_lane=`
and any of `+pattern_shift=`, `+pattern_near=`, `+pattern_count=`,
`+pattern_period=`, `+pattern_phase=`, `+pattern_lane_skew=`,
`+pattern_offsets=`, `+pattern_spacing=`, `+pattern_walk=` and
`+slip_interval=`. `+late_slip_lane=` runs the late slip case alone, with
`+late_slip_delay=` (cycles after the late sublink's first marker slice is on
its pins, 128 by default) and `+pattern_spacing=`. `marker_spread` runs one
case alone with any of `+spread_gap=` (cycles, 10 by default),
`+spread_skew=` (sublink 3's flight in words, sublinks 1 and 2 taking half
of it, 56 by default), `+spread_lead=` (words ahead of sublink 3's marker at
which its gap starts, 20 by default) and `+spread_every=` (1 for every
group, 2 by default). `group_slip` runs one case alone, at flights of 49,
26, 32 and 31 words, with any of `+group_slip_sublink=` (1 by default),
`+group_slip_lanes=` (a hexadecimal lane mask, 3 by default),
`+group_slip_bits=` (1 to 63, 44 by default) and `+group_slip_delay=`
(cycles after the first marker is on that sublink's pins, a random place in
the window by default). Every run takes `+seed=` for the bench's generator.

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
