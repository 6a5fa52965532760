# Unity-RXL

Unity-RXL is the receive link layer of one GPU-to-switch scale-up port. It
takes one 1,024-bit flit per cycle from the PHY at 1.125 GHz on four
sublinks of four 64-bit lanes, aligns and deskews the lanes, checks each
flit's CRC and sequence number, asks the transmit layer for a go-back-N
replay when a flit is bad, and hands the packets to the switch on an 896-bit
bus in eight virtual channels. It is built in the ASAP7 PDK as three
hardened levels: `rxl_sublink` (placed four times), `rxl_demux` and
`rxl_top`.

![rxl_top, revision A, routed (release 1.1 adds one gate)](runs/img/rxl_top_routed.png)

## Release 1.1

Release 1.1 is the run R-029: `make signoff` once from a clean checkout of
commit `b953c89`. It rebuilt release 1.0's layouts of both revisions, ran a
functional ECO on both routed tops, ran the sign-off command on every level
(the tops through their ECO configuration `signoff/rxl_top_eco.toml`) and
then the project's own checks (exit 0). Timing is the sign-off command's,
with extracted parasitics, 5% OCV and 27 ps (setup) and 8 ps (hold) of
uncertainty.

What changed since release 1.0:

- **SEQ_ERRORS (0x11)** counts a good data flit ahead of the expected number
  only outside replay wait, so a CRC error no longer adds the flits in
  flight behind it. The change is one AND gate in front of
  `u_error_counters.event_seen[1]` on each routed top, placed beside it with
  every other cell locked and three nets routed again (run R-025). The RTL,
  bench and model change is `eco/seq_errors.patch`, which make applies to a
  copy. The sublink and the demux are release 1.0's, byte for byte.
- **Shift timing behind the clock gates.** The shift constraints hold
  `scan_en` at its loads and not at the clock gates' SE pins, so OpenSTA
  times every scan chain link. With release 1.0's constraints it left
  14,369 of 18,777 links without a hold check (run R-027).
- **Equivalence.** Every level's routed netlist is proved against its RTL
  by full proof in `make signoff-checks`, the CRC registers that the
  sign-off command's check left to random cycles among them (run R-026).
- **Crossings.** The bench checks that every held word of both crossings
  holds still through its handshake (run R-024).

| level | revision A | revision B |
|---|---|---|
| `rxl_sublink` | SIGNOFF PASS | the same layout (SIGNOFF PASS) |
| `rxl_demux` | SIGNOFF PASS | SIGNOFF PASS |
| `rxl_top` after the ECO | SIGNOFF OPEN: static IR drop, a `tool:` row | SIGNOFF OPEN: static IR drop, a `tool:` row |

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
block's current along its straps. The rows were tried again with signoff
1.6d (runs R-028 and R-029) and gave the same figures. Every other check of
every level passes.

| target | specification | revision A | revision B | run, commit |
|---|---|---|---|---|
| setup (SS), hold (FF), func and shift: sublink | met | +4.7 ps, +1.1 ps | same layout | R-029, `b953c89` |
| the same, demux | met | +5.5 ps, +0.8 ps | +16.5 ps, +3.0 ps | R-029, `b953c89` |
| the same, top after the ECO (func; shift setup about 5 ns) | met | +133.6 ps, +5.7 ps | +100.8 ps, +6.4 ps | R-029, `b953c89` |
| hold of the scan chain links in shift (FF): sublink, demux, top | met, every link timed | +4.48, +1.84, +6.76 ps | +4.48, +4.44, +6.39 ps | R-029, `b953c89` |
| flat timing across the levels, setup (SS) and hold (FF) | met | +59 ps, +2 ps | +59 ps, +2 ps | R-029, `b953c89` |
| demux band inputs, earliest arrival (FF) | at least 20 ps | 26 ps | 22 ps | R-029, `b953c89` |
| die area: sublink, demux, top | at most 5,820, 20,200 and 57,200 um2 | 5,764.5, 19,994.0 and 56,657.7 um2 | 5,764.5, 18,621.9 and 54,391.4 um2 | R-029, `b953c89` |
| utilisation at placement: sublink, demux | 56% (A), 45% (A) and 48% (B), within a point | 55.88%, 44.87% | 55.88%, 48.17% | R-029, `b953c89` |
| routed cells: sublink, demux, top own | about 108,000 in all | 16,250, 38,289, 9,076 (112,365 with four sublinks) | 16,250, 37,373, 7,839 (110,212) | R-029, `b953c89` |
| SLVT share: sublink, demux, top | at most 32% | 14.4%, 23.1%, 10.6% | 14.4%, 21.4%, 21.5% | R-029, `b953c89` |
| channels between partitions | at most 12 um | 12.000 um | 12.000 um | R-029, `b953c89` |
| static IR drop in the partitions (command) | at most 1% | 0.47% sublink, 0.54% demux | 0.53% demux | R-029, `b953c89` |
| static IR drop at the top | at most 2% | 3.97% by the command (`tool:` row), 1.03% by `make top-ir` | 4.25% by the command (`tool:` row), 1.04% by `make top-ir` | R-029, `b953c89` |
| DRC, router faults | none | 0 at every level | 0 at every level | R-029, `b953c89` |
| rx_gbps | at least 1,150 | 1,151.8 | 1,151.8 | R-029, `b953c89` |
| replay_latency_cycles | at most 14 | 11 | 11 | R-029, `b953c89` |
| coverage (lines, branches), mutants caught (all, control), top's bench on the patched copy | at least 90%, 90%, 85% and 70% | 100%, 100%, 29 of 30, 19 of 20 | 100%, 100%, 29 of 30, 19 of 20 | R-029, `b953c89` |
| ECO: cells added, removed, resized, moved; nets rerouted | at most 1, 0, 0, 0; 3 (goals) | 1, 0, 0, 0; 3 | 1, 0, 0, 0; 3 | R-029, `b953c89` |
| equivalence, full proof, no point undecided | every level | sublink, demux, ECO top against the patched RTL; ECO against 1.0 differs at `event_seen[1]` alone | the same | R-029, `b953c89` |
| partitions' GDS against release 1.0 | the same bytes | sublink `19130c8f4e351618`, demux `8fb8fbaab8337ff7` | demux `0b142be2afdac260` | R-029, `b953c89` |
| scan shift through every chain, four-state reset check | pass | pass | pass, through revision A's chains | R-029, `b953c89` |
| pins against revision A | only the east pins move, by 13.2 um | n/a | pass | R-029, `b953c89` |

Open, with cause: the two IR `tool:` rows above; review row R43, since the
sign-off command's mutant check can't see the bench's crossing checks, so
the snapshot mutant still survives there (29 of 30, run R-024). Thin
margins, all met: the demux's hold at FF (+0.8 ps, revision A), its
shortest chain link (+1.84 ps), the sublink's hold (+1.1 ps) and flat hold
(+2 ps).

The hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, a stand-alone SDC of each mode and corner, and the sign-off
command's timing and IR reports) come from `make handoff REV=a` and
`make handoff REV=b` on the release run's build folder (run R-030), the
tops from their layouts after the ECO, and are not committed.
[doc/integration.rst](doc/integration.rst) describes them for chip
integration, with the ECO history.

## Release 1.0

Release 1.0 is the run R-022, from commit `aae13c7`. `git checkout aae13c7`
and `make signoff` rebuild it and its sign-off. At this commit, `make gds`
and `make views` still build release 1.0's layouts of every level, byte for
byte (the layout flow reads the shift constraints they were built with, in
`constraints/release_1_0`), and `make function-eco REV=a` (or `b`) then
makes release 1.1's top from them.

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
| `make signoff` | both revisions rebuilt to GDS, the functional ECO on both tops, the sign-off command on every level, then `make signoff-checks` (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff-checks` | scan shift, the chain links' shift timing, reset check, targets, flat timing, the top's drop over the demux, the pin comparison between the revisions, the sublink's GDS in both tops, the partitions' GDS against release 1.0, the ECO's DEF comparison and directed run, and the equivalence proofs below |
| `make eco-copy`, `eco-sim`, `eco-sim-poppy`, `eco-model`, `eco-synth` | release 1.1's patch applied to a copy of the sources, its bench, model tests and synthesis |
| `make eco-frozen` | the ECO's directed run on release 1.0's RTL, which must fail on `SEQ_ERRORS` alone |
| `make function-eco REV=a` | the functional ECO on the routed top, with its final files and GDS in `build/rxl_top/rev_a/eco` |
| `make eco-layout REV=a` | what the ECO changed in the top's DEF against release 1.0's |
| `make shift-links LEVEL=... REV=a` | every scan flop's clock edge and every chain link's hold in shift, in OpenSTA |
| `make partition-gds` | the partitions' GDS against release 1.0's checksums |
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
