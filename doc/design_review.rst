Unity-RXL design review
=======================

The plan was reviewed against the requirements before any design work
started. Every finding below was shown with a concrete failing case, and the
fix now stands in "Unity-RXL specification" or "Unity-RXL interface". A row
stays open until the run named for it passes, and is then closed with that
run's result.

Runs in ``code`` font are runs of the testbench ``rxl_tb`` (``+test=NAME``).
The protocol model check is ``make model``, and the sign-off checks are those
of the ``signoff`` command.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The release used head flags registered at E5, which cannot show the pop
       decided in the same cycle. With a pop every cycle, a marker was
       released as a flit (a CRC error and a replay every marker period) and
       the good flit behind it was dropped as a marker. During alignment a
       discard was repeated and removed the marker it waited for, so the
       FIFOs overflowed and alignment never completed.
     - high
     - Each sublink sends the valid and marker flags of its first two entries.
       The top keeps its registered release and uses the second pair for a
       FIFO it popped in the cycle before.
     - Protocol model check of the release pipeline. ``skew`` (markers at
       zero and maximum inter-sublink skew, back-to-back releases,
       ``phy_valid`` gaps) with no CRC error or lost flit. ``realign``.
     - closed: ``make model`` passes and catches the copy without the fix; ``skew`` passes over 40 seeds at 0 to 60 words (commit 5df885f)
   * - R2
     - With 8 descriptor entries a channel and a credit loop over 25 cycles,
       one channel of seven-sector packets carries under 0.32 packets a
       cycle, and the slots need a loop under 128 cycles. The throughput goal
       has only 0.16% margin once a marker takes one cycle in 4,096.
     - high
     - The specification derives the credit loop (64 cycles outside the
       block plus a 20-cycle budget inside) and the traffic for which one
       flit per cycle holds. The far-end model returns credit after that
       loop, and the workload spreads packets of 7 to 63 sectors (multiples
       of seven) over all eight channels and counts every cycle after lock.
     - ``workload`` (``FIGURE rx_gbps`` at least 1,150). ``short_packets``
       (the single-channel limit). ``credits`` (receive part of the loop).
     - closed for the RTL: ``workload`` 1,151.8 Gb/s, ``short_packets`` 0.076 packets a cycle on one channel, ``credits`` receive part 20 cycles (commit 5df885f)
   * - R3
     - A null flit passed the check and took a slot that nothing reads. After
       128 idle cycles the free list was empty while the far end still held
       all its credits, and the next data flit was lost.
     - high
     - Only a data flit (non-zero valid mask) takes a slot and a sequence
       number. A null flit carries acknowledge and credits only.
     - ``idle`` (over 128 cycles of null flits, then full rate).
     - closed: ``idle`` passes (commit 5df885f)
   * - R4
     - The crossbar track count took 2,400 free tracks over the whole demux
       height, but M1 to M4 are blocked over the 33.6 um macro row. A cut
       through a bank had about 1,200 free tracks against some 1,500 wires.
     - high
     - The crossbar is seven broadcast buses (896 wires at any cut) with
       output sector j's select above bank j. The demux is 60 um tall, 306 um
       wide (285 um in revision B), leaving some 20 um clear of macros. The
       block grows to 330 x 176.6 um with sublinks of 70 x 92.6 um.
     - Track count at a bank cut in the demux floorplan script. First global
       route of the demux, in both revisions, with no overflow.
     - open: the track count gives 1,356 tracks against 1,096 wires, and revision A's demux routed with no overflow and no router violation (runs R-002, R-009); revision B not yet routed
   * - R5
     - Under a core reset alone, credits that the switch returned during the
       reset were ignored, so the counters either overran the switch or hung a
       channel, and an open packet was left without its end.
     - high
     - ``sw_ready`` and ``tx_ready`` are low from reset assertion until the
       core is out of reset. The switch drops an open packet when
       ``sw_ready`` falls and returns its full credit count when it rises,
       and the demux's switch credit counters reset to zero.
     - ``core_reset`` (mid-packet with credits outstanding, an access in the
       first cycle after).
     - closed: ``core_reset`` passes (commit 5df885f)
   * - R6
     - The configuration was passed by a toggle and acted on by parity. After
       an even number of writes a core reset alone never reloaded the lane
       map, and after an odd number a ring reset alone copied the defaults
       into the core in mid-traffic.
     - high
     - The core pulls its configuration at every link training with a
       four-phase handshake. A ring in reset does not answer, and a ring
       reset makes no event in the core.
     - ``ring_reset`` (after zero, one and two writes, an access in the first
       cycle after). ``core_reset``. ``ring`` (permuted lane map).
     - closed: ``ring_reset`` and ``ring`` pass (commit 5df885f)
   * - R7
     - The CRC combine and the residue compare took about 680 to 710 ps with
       RVT cells, against some 610 ps left after the sublink's share, setup,
       uncertainty and derate.
     - medium
     - E10 registers the combined 32-bit remainder and the sequence compares,
       and E11 compares with the residue and registers the replay request at
       the east end. The count stays at 11 cycles.
     - Placed timing of the top and flat timing at SS and FF on the E10 and
       E11 paths. ``replay_latency`` (``FIGURE replay_latency_cycles`` at
       most 14).
     - closed: ``replay_latency`` gives 11 cycles, and flat timing of the routed levels gives the check paths +128.7 ps at SS (run R-011)
   * - R8
     - Revision B would have stitched scan again by location in the new
       outline, changing the frozen scan-inserted netlists in a way that an
       equivalence check with ``scan_en`` at 0 does not catch.
     - medium
     - Revision A writes each level's netlist after the stitch. Revision B
       reads it and skips both the flop swap and the stitch.
     - Sign-off frozen check of revision B against revision A's
       scan-inserted netlists. Scan shift simulation through every chain in
       both revisions, with the chains compared.
     - open: the demux's frozen check passes (ports and logic) once setup repair rebuilds no logic, and its routed netlist shifts through revision A's chains (runs R-013, R-014); the top's frozen check and its chain comparison wait for its run
   * - R9
     - Revision A's M7 straps over the strip were supply pins, which revision
       B cannot have, so the pin comparison would show lost pins.
     - medium
     - Only M7 straps west of x = 316.8 are supply pins, at the same offset
       and pitch in both revisions.
     - Pin comparison between the revisions, supply pins included.
     - closed: ``make pin-compare`` passes with every M7 supply pin in place and the east pins 13.2 um west in order, and fails on seven bad copies (runs R-013, R-014)
   * - R10
     - The demux clock pin was left out of the top's clock balance. The
       sublink-to-demux and top-to-demux boundary registers then risked hold
       at FF, and the north port registers sit in the demux.
     - medium
     - The top's tree balances the four sublink pins and the demux pin
       against each other and the top's registers, allowing for each
       partition's insertion delay.
     - Flat timing at SS and FF across the sublink, top and demux
       boundaries. Sign-off clocks check (skew at port registers) at every
       level.
     - closed: flat timing of the routed levels gives +31.6 ps (sublink to demux) and +34.6 ps (top to demux) of hold at FF and at least +455 ps of setup at SS, and sign-off's clock checks pass at every level (runs R-008 to R-011)
   * - R11
     - The macros' 50 ps hold (55 ps with the derate) at every input exceeds a
       flop's clock to output at FF, and some 2,400 hold delay cells were
       missing from the area.
     - low
     - The hold is stated, every macro input is driven from a register beside
       the macro, and one delay cell per input (2,368 in the block) is
       counted in the area.
     - Sign-off hold at FF at every level. Utilization from the floorplan
       and scan target check after hold repair.
     - closed: sign-off hold at FF is met at every level (+1.8, +3.3 and +2.2 ps) and utilisation is measured after repair (runs R-008 to R-010)
   * - R12
     - A short packet's read enabled all seven banks and hit the slot being
       written, so the wrapper assertion fired in ordinary traffic.
     - low
     - Only the banks that hold the packet's sectors are enabled.
     - ``short_packets`` (one- and two-sector packets at full rate, wrapper
       assertions on).
     - closed: ``short_packets`` passes with the wrapper assertions on (commit 5df885f)
   * - R13
     - Scan shift loads arbitrary enables and addresses, so the macros saw
       same-address reads and writes and the wrapper assertions fired in
       shift.
     - low
     - Every wrapper holds both macro enables low while ``scan_en`` is high,
       and asserts only in func mode.
     - Scan shift simulation through every chain, wrapper assertions on.
     - closed: ``make scan-shift`` passes every chain of every level with every macro enable at 0 while ``scan_en`` is high, and fails on a netlist with one enable freed

Later findings
--------------

Later work that changes the architecture is reviewed the same way. The
rows below were found while the design was written, by the protocol model
check, the testbench or a layout run, each with the failing case shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R14
     - The CRC text said "register preset to all ones", which in the usual
       register form gives the residue 0xCF8F1457, not the stated
       0x46A0EABC, so a transmitter built from the text fails every flit.
     - high
     - The interface defines the CRC algebraically, with the 32 ones placed
       ahead of the message.
     - ``vectors`` (the model's CRC vectors), every run's CRC checks.
     - closed
   * - R15
     - Flits sent while the link trained were lost, and when the far end then
       went idle or had no credit left, nothing showed the gap, so no replay
       was asked for and the link stalled (protocol model, liveness).
     - high
     - Every training ends with a replay request from the expected number.
     - ``make model``, ``realign``, ``core_reset``.
     - closed
   * - R16
     - A replay request held by a busy transmit layer outlived the replay
       wait that raised it, and asked the far end for a flit it had already
       freed (protocol model).
     - medium
     - A waiting request is withdrawn when replay wait ends.
     - ``make model``, ``replay``.
     - closed
   * - R17
     - No port carried our own acknowledge, so the far end could never free
       its replay buffer (protocol model).
     - high
     - ``tx_accept_seq`` carries the expected number.
     - Every run checks it.
     - closed
   * - R18
     - At large inter-sublink skew a late sublink waited on a marker that the
       early ones had written before they were deskewed, its FIFO overflowed
       and alignment never completed at 58 to 60 words (``skew``).
     - high
     - Training first finds a marker in all four FIFOs within one search
       window (row F8), the deskew waits three words after lock, and the far end spaces markers
       at least 128 words apart while the link trains.
     - ``skew`` over 40 seeds.
     - closed
   * - R19
     - A descriptor dropped at a full queue left its sectors pending, so its
       slots were never freed (testbench).
     - medium
     - A dropped packet's sectors are not counted as pending.
     - ``credits``.
     - closed
   * - R20
     - The demux cells take 50.6% of its core at placement against the
       target of 45% (run R-002).
     - medium
     - Descriptor depth 6, the low end of the accepted range. The outline
       stays, because the sublink row sets the block's width.
     - Floorplan and scan target check, listed in ``signoff/pending``.
     - open: 49.0% placed and 52.2% routed on the current RTL (run R-009)

Second review of the plan
-------------------------

A second reading of the plan and the requirements found the cases below.
Each held for the plan as written. Rows R23 to R25 were already handled by
the specification before this review, and each row now has a directed run.
A run named in parentheses is a step of the larger run that CI calls.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R21
     - Slots are one pool for all channels. With the switch holding back
       credit on channels 0 and 1 until a packet on channel 2 arrives, long
       packets on 0 and 1 can take every slot, and the far end can never
       send the packet that would unblock them.
     - high
     - The far end reserves 10 slots a channel (one longest packet), shares
       the rest, charges a slot to every channel with a sector in it, and
       starts a packet only when all its slots can be charged.
     - ``blocked_channels`` (``credits``), with ``SLOT_GRANT`` 100. It hangs
       with the reservation turned off (``+no_reserve``).
     - closed
   * - R22
     - A flit resent with the totals of its first sending moved
       ``tx_ack_seq`` back from 130 to 100, which the transmit layer reads as
       994 flits acknowledged. The credit totals failed the same way.
     - high
     - A total is taken only on a forward step of less than half its range,
       and ``scred`` and ``dcred`` widen to 9 and 5 bits so that every real
       step fits. The far end still resends current totals, because the
       protocol model shows a stored total half a range old being taken
       (counterexample 9).
     - ``stale_totals`` (``replay``), and a check on every cycle of every run
       that no total steps back. It fails on the RTL before the change.
     - closed
   * - R23
     - Without an output carrying our acknowledge, the far end could not free
       its replay buffer on an error-free link and stopped once it was full.
     - high
     - Already handled by ``tx_accept_seq`` (R17). The far end frees its
       replay buffer only from it.
     - The bench's far end holds 128 flits and stalls without
       ``tx_accept_seq`` (``+ignore_accept``). ``workload`` keeps full rate.
     - closed
   * - R24
     - If a sequence mismatch always asked for a replay, each duplicate after
       a replay would ask again and the link would lose half its rate for
       good. If only a bad CRC asked, a flit lost in training would never be
       asked for.
     - high
     - Already handled: a number behind the expected one is dropped without
       a request, one ahead asks once, and every training ends with a
       request (R15). The far end keeps at most 511 flits unacknowledged.
     - ``duplicates`` (``replay``): one request for 40 duplicates.
       ``training_gap`` (``realign``). Each fails on a plusarg that breaks
       its rule.
     - closed
   * - R25
     - With markers 100 words apart and 50 words of skew, the sublinks could
       align on different markers, stay a whole marker period apart and fail
       every CRC without an overflow to force realignment.
     - high
     - Already handled by R18: the far end spaces markers at least 128 words
       apart while the link trains, and the search waits for a marker in all
       four FIFOs within one search window (row F8).
     - ``marker_spacing`` (``skew``): 60 words of skew, markers 128 apart,
       the search starting between the early and late copies of one marker.
       It fails at a spacing of 64.
     - closed
   * - R26
     - The credit loop was counted from a slot freed here to the far end's
       next send, leaving out the forward flight, the skew and the time in
       storage. With 60 words of skew added to a 100-cycle loop, 128 slots
       carry about 815 Gb/s.
     - high
     - The loop is counted from send to send. The specification's 64 cycles
       hold the return and the latest sublink's flight, so skew comes out of
       the return, and a longer return lowers the rate in proportion.
     - ``credit_loop`` (``short_packets``): 1,151.8 Gb/s at 60 words of skew
       with a return of 1 cycle, and 952.4 Gb/s at a return of 64, as the
       specification predicts.
     - closed

Outline change at RTL freeze
----------------------------

The outlines were derived again from the placed areas at RTL freeze (see
"Unity-RXL specification", section "Floorplan, revision A"). The change was
reviewed from the requirements and the revised plan alone, with concrete
cases, and the rows below were added. R27 to R32 were known before that
review and R33 to R41 came from it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R27
     - The shorter sublink holds the same cells in 11% less core. On the
       first grid that raises its worst drop from 0.87% to about 0.97% of
       its 1% share, and a miss found after its GDS is frozen can't be
       mended in revision B.
     - high
     - The rows beside each register-file column get a strap pair of their
       own, as in the demux, and the outline keeps two clear rows at the
       north edge, whose vias the slice pins had blocked on a one-row margin
       (49 mV of ground rise in the grid analysis at placement).
     - The grid analysis at placement (run R-015) and the sublink's IR drop
       in its sign-off run.
     - closed: 0.47% (3.3 mV) in the sublink's sign-off run (R-016)
   * - R28
     - A sublink of whole rows above 83.0 um, for example 83.16 um, breaks the
       5,820 um2 ceiling, and the first derivation took two rows more than
       the placed area at 56% needs.
     - medium
     - The core has 301 rows, as 3,160 um2 at 56% needs, and the die 305
       (70 x 82.35 um).
     - The targets check (outline and utilisation at placement within a
       point) and the die-area goal of the sublink's sign-off run.
     - closed: 70 x 82.35 um, 5,764.5 um2, 55.9% at placement (R-015, R-016)
   * - R29
     - The demux's 60 um height came from a bank cut, not from its placed
       area, and put it at 49.0% against 45%. A height chosen for
       utilisation alone could leave a bank cut short of the 1,096 wires it
       must carry.
     - medium
     - Utilisation sets the height (65.34 um, 44.9% placed). The floorplan
       stage counts the free tracks at a bank cut and stops when they fall
       under the need. At 65.34 um it finds 1,540.
     - The floorplan stage's track count, and the ``tracks`` fault of
       ``make target-faults`` (one track short is caught).
     - closed: 1,540 tracks for 1,096 wires (run R-015)
   * - R30
     - An outline sized from the routed cell count (16,052 for the sublink)
       comes to about 70 x 86 um, which breaks the ceiling. The tree, hold
       buffers and ECO add cells after placement.
     - medium
     - The specification quotes placed areas and counts where it derives an
       outline (about 14,900 sublink cells, 3,160 um2).
     - The targets check at placement.
     - closed: the specification's table of placed and routed sizes
   * - R31
     - The release and check paths cross the band over new distances, and
       the release wire was estimated for one pin position only. With the
       sublinks' flag pins 30.5 to 39.5 um from their west edges the longest
       release wire is about 260 um (some 280 ps at SS), not 230 um.
     - medium
     - The estimate is restated from the pin positions, against some 460 ps
       left after setup.
     - Flat timing at SS of the release and check paths.
     - closed: release +179 ps and check +151 ps of setup at SS in flat timing (R-018)
   * - R32
     - The first band input of the demux to miss in run R-014
       (``flit_data[486]``, by 0.016 ps) had its register clocked 23 ps
       before the mean arrival that the input budget counts from, with an
       RVT hold buffer on its path.
     - medium
     - Timed alone at each corner, the register's clock arrives 9.6 ps
       after the mean, and the path has 15 ps of hold to spare at FF. The
       padding came from before the detailed route and from setup repair's
       own hold pass (the RVT buffers). The ECO now takes padding back on
       every band input with under 15 ps of setup, or makes a buffer smaller
       or SLVT, as long as hold keeps its 6 ps margin.
     - The demux's sign-off slack at SS and flat timing's band inputs.
     - closed: the path was padded for more hold than it needs, not clocked early; the ECO takes that padding back (revision A +4.9 ps, revision B +6.9 ps, R-017)
   * - R33
     - Revision B's demux at 285 x 65.34 um places at 48.2%, above its 48%
       target, where every other outline lands under its target.
     - low
     - None. Utilisation is held within a point of its target, and 285 um
       keeps the demux's east end where the strip needs it.
     - The targets check on revision B's placement.
     - closed: 48.18% at placement, within 47 to 49% (R-019)
   * - R34
     - At a 76 um pitch sublinks 1 and 2 would stand 16 and 32 nm off the
       top's 48 nm M5 tracks.
     - medium
     - Already handled: sublinks 1 and 2 stand at x = 81.984 and 158.016,
       on the M5 grid. The specification now gives these positions.
     - The top's router and DRC checks.
     - closed: the top's router, DRC and LVS are clean (R-018)
   * - R35
     - Depth 6 was said to bring the block nearest 108,000 cells, while the
       placed counts sum to fewer and a deeper queue would add cells.
     - low
     - The specification gives the reason that holds: the routed levels
       already exceed about 108,000 cells at depth 6, and the demux's
       ceiling leaves under 1% of area for a deeper queue.
     - None needed.
     - closed: specification corrected
   * - R36
     - The drop percentages gave no supply voltage. Against 0.63 V the
       sublink's scaled drop would read 1.08%.
     - low
     - The specification states that drops count against the 0.7 V supply,
       as the sign-off command reads them.
     - The sign-off IR reports.
     - closed: specification corrected
   * - R37
     - The block's height (171.69 um) is not a whole number of rows, though
       the plan states that die heights are.
     - low
     - None. The rule is a partition's, whose rows fill its core. The top's
       rows are cut by the partitions and none runs the full height.
     - None needed.
     - closed: specification corrected
   * - R38
     - The plan did not give the sublink's macro orientation. A west column
       in R0 would face its pins to the 0.216 um west margin.
     - low
     - Already handled: the west column is in R180 and the east column in
       MX, both facing the logic. The specification now says so.
     - The targets check of macro orientation.
     - closed: the targets check finds both columns facing the logic (R-015)
   * - R39
     - The 20 ps minimum was argued from the fastest scan flop, but
       ``u_demux/rst_n`` is driven by the top's reset synchronizer.
     - low
     - None in the plan. The band minimum of flat timing includes
       ``rst_n``.
     - Flat timing's band minimum at FF.
     - closed: the earliest band arrival, ``rst_n`` included, is 21.6 ps after the demux's mean clock arrival (R-018)
   * - R40
     - The demux band inputs have a 12 um crossing, so at FF a demux
       register clocked a few ps after the sublink's could see an arrival
       under 20 ps.
     - medium
     - None in the plan. The demux is closed on a 20 ps minimum counted
       from its mean clock arrival, and flat timing measures the earliest
       arrival against the demux registers' mean arrival.
     - Flat timing's band minimum at FF.
     - closed: 21.6 ps against 20 ps in revision A (R-018)
   * - R41
     - Figures left from the first outlines: the band's revision B width,
       the IR figures of runs R-008 to R-010 and the 12% rise.
     - low
     - The specification marks the old figures with the outline they were
       measured on and gives revision B's band.
     - None needed.
     - closed: specification corrected

Release review
--------------

Release 1.0's records were read again before release 1.1 for what its
sign-off had actually checked. Each finding below has a failing case and a
test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R42
     - In shift, ``scan_en`` held at 1 on its port makes the condition of
       each clock gate's conditional falling arc true, and OpenSTA then drops
       the gate's unconditional arc, the only one with a rising edge. With
       the kit's Liberty, 13,509 of the 18,777 scan flops had no rising edge
       and 14,369 chain links no shift hold check, so a hold miss on such a
       link would break the chain on silicon unseen.
     - high
     - The shift constraints hold ``scan_en`` at its loads, not at the
       gates' SE pins. Every link is timed, and the worst link hold at FF is
       +1.84 ps (demux, revision A). The router and the sign-off command had
       timed every link already, so no layout changes.
     - ``make shift-links`` in ``make signoff-checks``, failing on release
       1.0's constraints (run R-027)
     - closed
   * - R43
     - No test judged whether a held word of a crossing holds still during
       its handshake. With ``!snapshot_request`` held at 1 in
       ``snapshot_take`` (a surviving mutant since R-005), the snapshot is
       loaded on every core cycle until the acknowledge is back, so the
       ring's copy on ring_clk can take bits of two counts, and a read can
       return 0x01FF between 0x00FF and 0x0100.
     - medium
     - Checks bound into the RTL: every held word of both crossings stays
       still while its handshake is up, and from the synchronizer's first
       stage up to the copy. R-005's reason for leaving the mutant was
       corrected. The sign-off command's bench may not bind into the design,
       so "Unity-RXL interface" now states which count a counter read
       returns (section "Counter reads"), and the last phase of ``ring`` checks it
       at the pins: a bad flit counted during a ring reset is not in the
       first copy after it.
     - Every run of ``make sim`` and ``make sim-poppy``. All twelve runs
       fail in both simulators on a copy of the RTL with the mutant (run
       R-024). ``ring`` fails on that copy without the bound checks, in
       both simulators, and catches the mutant in the sign-off command's
       mutant check (run R-031).
     - closed: 30 of 30 and 19 of 20 on the patched copy, mutant 23 caught
       by ``ring`` (R-031). The phase passed at gate level on both tops'
       netlists in the release run (R-033, gatesim 24 of 24), with 30 of
       30 and 19 of 20 there too.

Release 2.0 plan
----------------

The plan for release 2.0 (a new base layout with spare cells at every level,
release 1.1's change in the RTL and release 1.2's straps in the top's grid)
was reviewed before its layouts were made. Each finding has a failing case
and a run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - The release run still applied release 1.1's patch, which no longer
       applies once the change is in the RTL. It also ran the grid ECO on a
       grid that already had the straps, signed off the tops through the
       grid ECO's configuration, and compared the partitions with release
       1.0's checksums.
     - high
     - ``make signoff`` lays out every level from the RTL and signs off the
       tops through ``signoff/rxl_top.toml``. The patch copy, both ECO
       stages, their DEF comparisons and the checksum comparison left the
       project, since releases 1.0 to 1.2 rebuild from their own commits.
       ``seq_errors`` is an ordinary bench run.
     - Release 2.0's ``make signoff`` from a clean checkout (R-036).
     - closed: R-036 laid out every level from the RTL and passed, with no
       ECO stage and nothing pending
   * - S2
     - Spare flops with every input tied fail the shift-link check (no clock
       edge, an untimed scan input). Connected to the clock only by a later
       fix, a flop adds a clock-tree sink, which fails a frozen clock tree,
       moves the clock beside registers with +0.8 and +1.1 ps of hold, and
       sits outside the chains.
     - high
     - Spare flops are the levels' scan flop, clocked from their domain's
       ungated tree and balanced with it, stitched into that domain's chains
       with SE on ``scan_en``. Only D is tied.
     - Scan shift through every chain and the chain links' shift timing at
       every level, and the clock checks of the sign-off command (R-035,
       R-036).
     - closed: every spare flop on its domain's chains, scan shift passed,
       18,897 of 18,897 links timed in each flat top (R-036)
   * - S3
     - Revision B signs off revision A's stitched netlists with their logic
       frozen. Spares added per revision after the netlist is written are
       new logic in B, and B-only spare flops break A's chain table.
     - high
     - The spares are kit cells in the RTL, so they and their chain links
       are in the netlist that both revisions share. Each revision places
       the same instances on its own grid.
     - Revision B's frozen logic check and scan shift through A's chains
       (R-036).
     - closed: both passed in revision B's demux and top (R-036)
   * - S4
     - Spare flops "with a reset" would take the kit's only flop with a reset
       pin, which the scan swap leaves out of the chains. That breaks full
       scan and the crossing entry's reason that only the reset
       synchronizers are unscanned.
     - medium
     - Spare flops are plain scan flops. A used spare's synchronous reset is
       built in metal from a spare gate in front of D ("Unity-RXL
       integration notes", section "Spare cells").
     - Scan shift through every chain, the targets check that no plain flop
       stands outside the reset synchronizers, and the crossings check
       (R-035, R-036).
     - closed: all three passed at every level (R-036)
   * - S5
     - Spares at 2% of cells with a tie cell on each input take the sublink
       to about 57.4% and demux B to about 49.3%, out of their windows. The
       outlines can't grow.
     - medium
     - The outlines stay. Each level takes about 1% of its cells in groups
       of ten with one shared tie-low cell: 160 cells in the sublink, 380 in
       the demux and 90 at the top.
     - The targets check at placement in both revisions (R-035, R-036).
     - closed: 56.17% (sublink), 45.17% (demux A), 48.55% (demux B)
       at placement (R-036)

Release 2.1 plan
----------------

Release 2.0 was read against the block's use, and one fault was found (N1).
The plan for release 2.1, positional ring addressing as a metal-only ECO on
release 2.0's tops with spare cells alone, was then reviewed before the ECO
was made. The review found the addressing sound for reads, writes, unlisted
addresses, lone command words and a ring of twelve, and the spare count
sufficient, and showed T1 to T5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - N1
     - The GPU chains the register ring through its twelve ports, and every
       block served node 0 and passed other frames unchanged. A write to
       LANE_MAP0 at node 0 set all twelve lane maps, a read returned the last
       port's value, and nodes 1 to 127 reached no port.
     - high
     - A block serves a frame whose command word arrives with node 0, and
       every command word leaves with its node field one less, so the
       ``k``-th port serves node ``k``. It needs no port and no difference
       between instances, so it is made in metal on the spare gates.
     - The ``ring`` run's addressing phases on the patched RTL and both fixed
       tops, the ring of twelve on the patched RTL, release 2.1's ``make
       signoff`` (R-038, R-039).
     - closed by R-039
   * - T1
     - The four-state reset check waited for LANE_MAP0's command word to come
       back unchanged, which it no longer does, and ran on release 2.0's RTL
       and synthesis alone.
     - high
     - Its expectation (node 127) is in the patch, and it runs on the patched
       file list and on each fixed top with the final partition netlists.
     - ``make eco-reset-check`` and ``eco-reset-check-netlist`` for both
       revisions (R-039).
     - closed by R-039
   * - T2
     - A port leaving its ring reset in mid-frame frames a data word as a
       command, which is now served downstream (a returned 0x8406 becomes a
       REPLAY_TIMEOUT write four ports on).
     - medium
     - The interface gives the controller's idle cycle after any ring reset
       and what a port reset alone loses, and says that a port's reset must
       reach the controller.
     - Phase 4 of the ``ring`` run on one block and the lone reset in the ring
       of twelve, each against a reference of the node (R-038, R-039).
     - closed by R-039
   * - T3
     - One configuration holds one ``[frozen]`` table, so nothing showed that
       revision B's fixed netlist is still revision A's.
     - medium
     - ``signoff/rxl_top_ring_b_logic.toml`` starts from revision A's fixed
       netlist and keeps ports and logic, and the release runs it.
     - Its frozen check (R-038, R-039).
     - closed by R-039
   * - T4
     - Were a spare flop used, a patch that wrote the new register elsewhere
       would leave the reference's spare flop tied and fail the proof.
     - medium
     - The fix needs no register and uses gates alone, so no spare flop
       changes and the spare-flop ports of the proofs stay as in 2.0.
     - ``equiv-eco`` and ``equiv-faults`` on both fixed tops (R-039).
     - closed by R-039
   * - T5
     - The command counts a neighbour that the router pushes aside, so a
       bound taken from the mapping alone can fail.
     - medium
     - The bounds (56 in A, 57 in B) come from trials of the stage, and
       ``make ring-eco-nets`` names every rerouted net, the one pushed net in
       B included.
     - The ECO configurations' ``nets_rerouted`` goal (R-038, R-039).
     - closed by R-039

Release 3.0 plan
----------------

Release 3.0 recovers power on a new base of both revisions. Its first plan
set the top at no more than 331 mW on the bench's workload, 10% below
release 2.1, by clock gating, clock-tree work and sizing, with the bench kept
as release 2.1's. The plan was reviewed against the project at release 2.1.
The review found no failing case in the revision B derivation, the
crossings, scan shift, the one-cycle release budget, the IR budget or the
SLVT share, and showed P1 to P6. Part 1 measures, and part 2 recovers power
against targets set from part 1's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - The plan put 104 mW in the register files and 264 mW in the standard
       cells. The command adds the specification's 3 or 4 mW to each register
       file's Liberty power, and that Liberty charges about 1.35 pJ on each
       edge of both clock pins, enabled or not. The register files take about
       290 mW and the standard cells about 75 mW, so the 10% cut was half of
       the standard cells' power in a window where every register file is read
       and written in nearly every cycle.
     - high
     - The target is withdrawn. Part 1 breaks the power down at every level
       and load, with the register files' Liberty power and the fixed share
       apart, and marks what rests on the register files' model as an
       estimate. Part 2's targets come from those figures.
     - The breakdown of run R-041 (``make power-breakdown`` on each of
       revision A's load runs).
     - closed by R-041
   * - P2
     - The check averaged the whole workload run, about 10,300 cycles, of
       which about 1,300 have every register file idle (set-up, training,
       drain and the end checks with ``phy_valid`` low). Gating the register
       files' clocks would take about 30 mW off that figure while the
       traffic's power stayed the same.
     - high
     - Each power run prints the start and end of its window, and every
       level's configuration frames the same window by those figures. The
       sustained figure covers the traffic phase alone. The baseline is
       measured on those windows.
     - The load runs of R-041 (``signoff/load.*.toml``).
     - closed by R-041
   * - P3
     - A top configuration with a quiet workload still counts each partition
       at its own run's figure, which comes from the sustained workload, so
       about 364 of 367 mW would not move.
     - medium
     - Every level has a configuration per power run. The top's load
       configuration counts each partition at its run of the same load,
       through an include that ``checks/partition_power.py`` writes from that
       run.
     - The load runs and breakdown of R-041.
     - closed by R-041
   * - P4
     - New clock gates enabled from valid or write signals alone stay closed
       through a core reset in mid-traffic when no credit or grant arrives.
       The functional flops reset synchronously, so a switch credit counter
       holding 40 keeps 40, then overflows when the switch returns 63
       credits, and from power-up it stays unknown through reset.
     - medium
     - Every new gate's enable includes its level's reset, as the existing
       gates do.
     - The bench's core reset in mid-traffic and the four-state reset check
       on part 2's RTL and netlists.
     - open, part 2
   * - P5
     - A gate that changes no port value in any cycle gives mutants (its
       enable stuck at 1) that no bench run can catch. With the bench locked,
       a survivor cannot get a better test there, and each one takes margin
       from 30 of 30 and 19 of 20.
     - medium
     - Each new enable stays local to its register, and the mutant check runs
       on each lever's RTL before layout. A survivor is listed with its cause,
       and a better test can go into a bench of its own outside the locked
       files.
     - Part 2's mutant runs.
     - open, part 2
   * - P6
     - The plan moved the top's spare groups near the ring because release
       2.1 used groups 0 to 3. The ring change is now synthesized from the
       RTL, so those groups are free again, and the move would shift spares
       without cause.
     - low
     - The spare plan stays release 2.0's, and the spare list shows every
       group free.
     - Part 2's spare list and reach. The baseline of R-041 already lists
       every top spare as free.
     - open, part 2

Receive faults found from the documents
---------------------------------------

Main was tested against its documents, and four faults were found at the
pins of ``rxl_top`` on input that the interface allows (F1 to F4). Their
mends were laid out once, for release 2.2, and the trials of the mends
showed F5 and F6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - The demux opened its switch credit gate from its own reset, two
       cycles before ``sw_ready`` rose, so a credit in either cycle was
       counted. A switch that returns its full count when ``sw_ready``
       rises then had more credits counted than it has buffers.
     - high
     - The demux's reset port is released from the register that raises
       ``sw_ready``, a cycle ahead of it, so the gate opens in
       ``sw_ready``'s first cycle whichever reset synchronizer releases
       first.
     - ``ready_credit`` and ``ready_credit_skew`` (a synchronizer an edge
       early and an edge late).
     - closed by R-043
   * - F2
     - A sublink raised a realignment for every slice with the AM pattern
       on some but not all of its lanes, data included. An aligned link
       whose data carried the pattern on one lane retrained at every resend
       of that flit, and nothing was accepted again.
     - high
     - No partial-marker event once the sublink has passed its first
       marker slice of the training, and before that only a slice with the
       pattern on three lanes. A broken marker on an aligned link shows at
       the release or as a bad flit.
     - ``marker_data``, and the ``realign`` run's broken markers.
     - closed by R-043
   * - F3
     - Each lane locked alone at its first match, so the pattern in data
       off the block boundary on one lane during a training locked that
       lane there. The next marker restarted the training, and the same
       data won again: 92 realignments in 40,000 cycles and no alignment.
     - high
     - The lanes of a sublink lock together on a marker group taken from
       each lane's hits of the last ten words (section "Deskew FIFO and
       release" of the specification).
     - ``marker_training``.
     - closed by R-043, with F6 open. The lock kept the sublink over its
       utilisation target (run R-044) until release 2.3 (run R-045).
   * - F4
     - A ring reset returned the registers to their defaults, a
       realignment before the controller wrote them again pulled the
       defaults, and the writes that followed never reached the core. With
       lane maps of 0xB1 every flit was bad until a core reset.
     - high
     - A configuration write that no pull has copied starts a training
       once the link is aligned. The training is not a realignment event.
     - ``config_write``, ``ring_reset_realign`` and the changed
       ``core_reset``, ``ring``, ``ring_reset`` and ``ring_address`` runs.
     - closed by R-043
   * - F5
     - With F4's mend a training can start anywhere between markers. One
       that started inside a marker group left some lanes' copies out of
       the history, and the sublink counted a lane skew (2 of 30 trainings).
     - medium
     - A group is judged only once ten words have been searched since the
       training started.
     - ``write_sweep``.
     - closed by R-043
   * - F6
     - Where one lane carries the pattern within 3 words of its marker at
       the same place at every group, that lane keeps two hits that no
       marker can tell apart, and the sublink never locks. No realignment
       event is raised.
     - medium
     - None in this release. Only the flit CRC could decide, by trying one
       hit and training again on a run of bad flits, which would be a new
       realignment event. The interface states the case.
     - The known-miss cases of ``marker_training``, which fail.
     - open
   * - F7
     - With F2's mend, a lane that slipped after its sublink's first marker
       slice and before the link aligned turned that sublink's later
       markers into data. The release's search then waited for its marker
       head with no limit: no realignment event, no replay request and no
       flit until a core reset.
     - high
     - A search window that closes without the marker head of a sublink
       that has shown one earlier in the search, and that discarded heads
       in the window, is a realignment event (the rule of row F9).
     - The late slip case of ``marker_training``.
     - closed by R-045
   * - F8
     - The search window was counted in cycles. Gaps in ``phy_valid`` can
       spread one marker group over more than 64 cycles within the 60 words
       of skew (flights of 0, 28, 28 and 56 words, each sublink low for 10
       cycles at its marker). With F7's mend the window then closed without
       the late sublink, and the lost-marker event started a new training at
       every spread group. On release 2.3's RTL, ``marker_spread`` counted 9
       realignment events in 4,800 cycles, with no flit accepted.
     - high
     - The window is counted in words: it closes once a sublink that showed
       a marker head in it has discarded 63 more heads.
     - ``marker_spread``: groups up to 90 cycles wide at every group and at
       every other, up to 60 words of skew, aligned with ``REALIGNS`` 0.
     - closed by R-048
   * - F9
     - Two or more lanes of one sublink that slipped together after its lock
       and before its first marker slice left its markers with the pattern
       on fewer than three lanes. That is neither a marker slice nor the
       three-lane event, and F7's event needs every sublink to have shown a
       marker head, so the search waited with no limit.
     - high
     - A sublink that discards heads through a window that closes without
       its marker head is a realignment event once it has shown a marker
       head in the search or has done so through an earlier window. A
       locked sublink discards data through at most one window before its
       first marker slice.
     - ``group_slip``: two, three and four lanes of one sublink, fixed and
       seeded random cases, each with ``REALIGNS`` 1, alignment and data.
     - closed by R-048
