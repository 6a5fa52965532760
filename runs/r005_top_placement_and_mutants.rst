R-005 Placement on the current RTL, and the mutant survivors
============================================================

The sublink and the top were placed again on the RTL of commit ``5df885f`` (descriptor depth
6, the flit_valid and tx_accept_seq ports), with views of the partitions
placed from the same RTL, in a clean clone built by the CI flow.

=============  ===========  ======  ========  =========  ========  =======
level          die (um)     cells   WNS (ps)  TNS (ps)   hold      util.
=============  ===========  ======  ========  =========  ========  =======
rxl_sublink    70 x 92.6    14,881  +20       0          -7        49.5%
rxl_top        330 x 176.6  5,443   +66       0          -4        77.9%
=============  ===========  ======  ========  =========  ========  =======

The top's worst path is now the release's own loop (the registered copy
of the last release back to itself through the release logic), 25 ps
tighter than the CRC combine that was worst in R-002. Hold is negative only
before the clock tree and hold repair.

The mutant check had five survivors on that RTL, though it met its bars
(26 of 30 and 14 of 20). Three got better tests (commit after
``5df885f``): a slot leak that needs all 128 slots filled through pauses in
``phy_valid``, an early end of the marker search at zero skew, and one data
bit of a lane deskewed by one word. The check then caught 29 of 30 and 19
of 20 in 496 s.

Two survivors remain, and no test at the ports can catch either within
what the interface bounds:

* ``rtl/rxl_error_counters.sv:50``, ``!snapshot_request`` held at 1 in
  ``snapshot_take``. This record first said that the ring then reads a
  counter copy a few cycles newer, and that both values are right because
  the interface bounds only the age of a snapshot. That was wrong. With the
  mutant the snapshot is loaded again on every core cycle from the request
  until the acknowledge is back, so it changes while the ring copies it on
  ring_clk. A zero-delay simulation always hands the ring a whole word, but
  in silicon the copy can take some bits from one count and the rest from
  the next, and a read can return a value that no counter ever held (0x01FF
  or 0x0000 between 0x00FF and 0x0100). The crossing is qualified only
  because the word holds still while the handshake is up, so this mutant is
  a broken crossing, not a harmless change of age. Run R-024 adds checks of
  the held words that fail on it.
* ``rtl/rxl_sublink_deskew.sv:72``, the deskew clear condition held at 0:
  a clear always lasts at least two cycles and a skew error is followed
  within about three cycles by the retrain clear, so the delay returns to 0
  before any slice is accepted.

The second stays listed here as a weakness of the testbench against the
RTL's structure, not as a fault.
