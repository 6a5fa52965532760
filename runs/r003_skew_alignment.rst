R-003 Alignment at large inter-sublink skew
===========================================

The testbench's ``skew`` run failed on the first complete RTL:

::

    ERROR: cycle 8437: link not aligned 4000 cycles after training started (no forwarded credit)
    ERROR: cycle 8744: REALIGNS reads 1 (0001), expected 0

From 30 words of skew between sublinks the first training failed once and
the second succeeded, and at 58 to 60 words alignment never completed. The
plan requires 60 words to be absorbed. Probing the design in a scratch
bench showed two separate causes.

* Deskew inside a sublink. When training restarted in the middle of a marker
  group, the lanes could lock on different markers. The last lane to lock
  did so on its own marker word, which was not counted, while its
  neighbours still showed that marker for up to three words. Measuring
  started at once, saw a partial group and raised a false "skew over three
  words" event. The deskew now measures only after three valid words with
  all lanes locked.
* Release in the top. With up to 60 words of skew, the late sublink could
  lock one marker earlier than the early one. It then waited on a marker
  that the early sublink never wrote, about 68 entries ahead, and its FIFO
  overflowed. The realignment repeated at the same phase. Training now
  first discards every head until all four sublinks have shown a marker
  within 64 cycles of each other, and then waits on the next marker as
  before. The far end must space markers at least 128 words apart while the
  link trains, which the interface now states.

Both fixes are needed. Over 40 seeds of the ``skew`` run, on scratch
copies of the RTL:

=================================  ========
RTL                                failures
=================================  ========
old release, new deskew            25 of 40
new release, old deskew            35 of 40
both fixes (commit 5df885f)        0 of 40
=================================  ========

At 60 words the leading FIFO holds 61 of its 64 entries when the link
aligns. All twelve runs then passed in both simulators, and a seeded sweep
of 25 seeds over eleven runs passed 275 of 275. The protocol model of the
release does not show this fault, because it starts every sublink at the
same stream position; its document says so.
