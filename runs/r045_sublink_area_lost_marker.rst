R-045 Sublink utilisation and the lost marker in a training
===========================================================

Two faults of release 2.2 were open: the sublink placed at 60.99% of its
core against the requirements' 56% (55% to 57%), and a lane that slipped
after its sublink's first marker slice and before the link aligned hung the
training until a core reset. This run mends both and lays out the sublink
and both revisions of the top again. The full sign-off of the result is run
R-046.

Sublink area
------------

Run R-044 looked for the area in the lane lock. Here we looked at the
netlist instead. The kit's flops have only an inverting output, and with
registers held in their own polarity synthesis put an inverter behind every
flop that passes a word on unchanged: 3,370 inverters (147 um2) in release
2.2's sublink with run R-044's ties and flags, most of them on the previous word, the word history, the lock
offsets, the FIFO's write and read data and the slice and CRC registers at
the pins. Those registers now hold every other stage as its complement, so
each stage loads from the inverting output of the one before. The history's
lane choice picks the even delays as a complement and the odd ones as they
are, so that only its last choice inverts. The second lever was the cell
set. Synthesis barred the xp sizes, as the kit's stock flow does to ease
congestion, and mapped every gate to the larger x1 sizes. The sublink now
takes them and is built at high effort. The demux and the top keep their
cell set, and the demux's GDS stay run R-036's.

The write-mask ties and the marker flags from the deskewed words of run
R-044 are taken too. Synthesis areas include the register files
(917.3 um2 in their Liberty):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - sublink netlist
     - synthesis area (um2)
   * - release 2.2 with the ties and flags of R-044
     - 3,112.9
   * - the same at high effort
     - 3,080.4
   * - the same with the xp sizes, at medium and at high effort
     - 2,946.6 and 2,927.3
   * - complement-held registers, x1 sizes, medium effort
     - 3,047.4
   * - complement-held registers, xp sizes, high effort
     - 2,883.5
   * - with the history's grouped lane choice
     - 2,865.6
   * - with the lock offsets held alike (this release)
     - 2,851.9

The inverters fall to 1,439, and the placement gives:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - placement
     - registers
     - logic
     - repair buffers
     - utilisation
   * - release 2.2 (R-043)
     - 1,160.2
     - 1,247.8
     - 36.8
     - 60.99%
   * - complement-held registers, xp sizes, high effort
     - 1,160.1
     - 1,032.0
     - 58.5
     - 57.19%
   * - with the grouped choice and the offsets (this release)
     - 1,160.0
     - 998.2
     - 60.7
     - 56.63%

Taps (26.4 um2) and spares (19.1 um2) are unchanged. The weaker xp cells
take 24 um2 more of the placer's repair buffers, and the placement still
meets setup with 15 ps to spare.

The first sign-off of the new sublink failed one check::

  FAIL  electrical   12 of 13 items passed, 42 s
          fail port_buffers: 285 ports meet logic with no buffer or pad between: crc[0], crc[10], crc[11], crc[12], crc[13] and 280 more

The slice and CRC registers now drive their pins straight from the flops.
The clock tree stage gives every output that a register drives a port
buffer, as it did for the outputs of partition pins, and the second run
passed every check but the record of release 2.2's figures::

  SIGNOFF FAIL rxl_sublink (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  setup_slack_ns=0.006341 hold_slack_ns=0.002997 cell_area_um2=2383.1

Setup rose from +5.01 to +6.3 ps and hold from +1.62 to +3.0 ps. The same
five mutants survive, two of them under new numbers (12 and 15 for 13 and
16). The rtl check leaves the 32 CRC registers to random cycles, as in run
R-026, and the equivalence check proves them.

Lost marker in a training
-------------------------

Release 2.2 raises the three-lane event only until a sublink's first marker
slice, and the release's search waited with no limit for all four sublinks
to show a marker head in one window. A sublink whose lane slipped in
between wrote its later markers as data and never showed one again. Once
every sublink has shown a marker head in the search, each later group
reaches the heads within one window on a link that keeps its markers, so
the release now raises a realignment event when a window closes without all
four after that. The new case of ``marker_training`` (sublink flights of 4,
40, 48 and 0 words, lane 8 slipping two bits 128 cycles after sublink 2's
first marker slice) fails on release 2.2's RTL and passes with the mend::

  ERROR: cycle 4578: lane 8 slips two bits 128 cycles after sublink 2's first marker slice, sublink flights 4 40 48 0, lane skew up to 3 and bit offsets, markers 256 apart: link not aligned 4096 cycles after the search started, REALIGNS 0
  lane 8 slips two bits 128 cycles after sublink 2's first marker slice, ... markers 256 apart: aligned 1317 cycles after the search started, REALIGNS 1

Seeds 1, 7, 99, 1234 and 55555, slip delays of 10 to 200 cycles, lanes 4 to
11 and marker spacings of 128, 160 and 300 gave a hang on release 2.2 and
REALIGNS 1 with the mend. ``make sim`` passes every run on the new RTL. Not
run: a random test with one slip at a random time in each of many trainings.
The bench's receiver model also stops matching the aligned stream on a
training longer than 8,192 flits, because the credit totals that it matches
repeat, so a case with markers 2,600 apart fails in the bench and not in
the RTL.

Top
---

Revision A of the top, laid out with the new sublink's views, meets setup
by 102.4 ps and hold by 6.2 ps in the sign-off command's slack check, and
passes its electrical and equivalence checks. Revision B was laid out and
is judged in run R-046.
