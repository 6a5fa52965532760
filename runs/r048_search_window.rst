R-048 The release's search counted in words, and lanes that slip together
==========================================================================

Release 2.3's marker search had two hangs on legal input, both in the top's
release block. This run mends both in the top alone, adds the bench runs
that show them, and lays out both revisions of the top again. The sublink
and the demux keep their layouts. The full sign-off of the result is run
R-049.

Cause
-----

The search window was 64 core cycles from the first marker head in it, and
release 2.3 raised the lost-marker event when a window closed without all
four sublinks once each had shown a marker head. A cycle with a sublink's
``phy_valid`` low carries no word, so one group can reach the heads more
than 64 cycles apart within the 60 words of skew. The window then closed
early, every sublink had shown a marker, and each spread group started a
new training.

Two or more lanes of one sublink that slip together after its lock and
before its first marker slice turn that sublink's markers into data with
the pattern on fewer than three lanes. That is neither a marker slice nor
the three-lane event, and the lost-marker event waited for every sublink to
have shown a marker head, which this one never does.

Fix
---

The window is now counted in words. Each sublink that has shown a marker
head in the window counts the heads it discards after it, and the window
closes when one of them reaches 63. A legal group fits, since the late
sublink's marker comes at most 60 of the early one's words later, and the
next group can't enter, since its first marker is 128 words on while the
others are at most 60 behind. A sublink that discards heads through a
window that closes without its marker head raises the lost-marker event
once it has shown a marker head in the search or did the same through an
earlier window. A sublink locked on one group writes data through at most
one window before its first marker slice, so a healthy sublink never meets
the second condition. Top synthesis went from 3,548 to 3,788 cells and
from 951 to 977 registers (four 6-bit word counters and their flags).

Bench
-----

``marker_spread`` spreads the marker groups with ``phy_valid`` gaps of 10
to 30 cycles, to 66 to 90 cycles wide at up to 60 words of skew, and
expects alignment with ``REALIGNS`` 0. ``group_slip`` slips two, three or
four lanes of one sublink after its lock and before its first marker slice
and expects one realignment event, alignment and data. Both runs, built
against release 2.3's release block and against this one:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - run
     - release 2.3
     - this release
   * - ``marker_spread``
     - FAIL: "link not aligned 4800 cycles after the search started,
       REALIGNS 9, REPLAY_REQUESTS 0, FLITS_ACCEPTED 0"
     - PASS, all four cases aligned with ``REALIGNS`` 0, widest group 90
       cycles, word skew at most 60
   * - ``group_slip``
     - FAIL: "link not aligned 2560 cycles after the slip, REALIGNS 0,
       REPLAY_REQUESTS 0, FLITS_ACCEPTED 0"
     - PASS, all six cases with ``REALIGNS`` 1, then alignment and data

In CI's ``make sim`` on commit ``23bbe5f`` all 25 runs and the ring of
twelve pass in 93.4 s, with the figures of release 2.3 (``rx_gbps``
1,151.8, ``replay_latency_cycles`` 11).

Mutants
-------

The sign-off command's mutant check runs only the twelve runs of
``design.json``, which hold neither new run. On the bench with the two new
runs it caught 29 of 30 mutants over all modules and 20 of 20 in control
logic at the top, with one survivor in the new search::

    note: survivor 16 (all): rtl/rxl_release.sv:115: u_release.head_discarded[1] stuck at 0
    in 'discarded_in_window | head_discarded', in the logic of u_release.discarded_in_window

That mutant keeps a sublink's discards out of the window after its opening
cycle, so it misses a lost sublink that carries no word when each window
opens. The ``realign`` run, one of the twelve, now ends with such a case:
two lanes of the latest sublink slip after its lock while its ``phy_valid``
gaps cover the earliest copy of every marker group. The case fails as a
hang with ``REALIGNS`` 0 on that mutant (and on release 2.3's RTL) and
passes on this release. With it, CI's mutant check on the RTL (commit
``23bbe5f``) caught 30 of 30 and 20 of 20 with no survivor.

Layout
------

Both tops were laid out from the new RTL with the flow unchanged. The
sublink's GDS came out as release 2.3's (``070d9c9700577eba``) and the
demux's as run R-036's. The sign-off command's layout and timing checks on
the two tops, before the full run:

::

    rxl_top-a: setup_slack_ns=0.1285 hold_slack_ns=0.00859 cell_area_um2=989.89
    rxl_top-b: setup_slack_ns=0.071207 hold_slack_ns=0.007221 cell_area_um2=998.41

Flat timing over the levels met at +40 ps setup on both revisions and
+3 ps (A) and +1 ps (B) hold. Revision B's worst hold is a ``phy_data``
input into sublink 3's aligner (+1.4 ps), whose clock now arrives later
against the top's port clock than in release 2.3's layout. The pin
comparison and the sublink's GDS in both tops pass, and the top's final
netlists are proved equal to the RTL at every compare point.

Not run here: the whole sign-off, the power runs and the project's other
checks, which are run R-049's.
