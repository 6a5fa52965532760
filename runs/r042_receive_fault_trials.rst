R-042 Receive faults: the mends laid out and signed off as trials
=================================================================

Four receive faults were found by testing main from its documents, each at
the pins of ``rxl_top`` on input that the interface allows. This run holds
the trials of their mends on a new machine, with a build folder that started
empty: the RTL and bench changes, the layouts that followed them, and the
sign-off command's whole runs on them. The release itself is run R-043.

The four faults and their mends
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - fault
     - mend
     - bench runs
   * - a switch credit in the two cycles before ``sw_ready`` rises is
       counted
     - the demux's reset port is released from ``ready_delay``, a cycle
       ahead of ``sw_ready``, so the demux's credit gate opens in
       ``sw_ready``'s first cycle
     - ``ready_credit``, ``ready_credit_skew``
   * - the AM pattern on one to three lanes of an aligned link's data
       realigns the link for ever
     - no partial-marker event once a sublink has passed its first marker
       slice, and before it only a three-lane slice
     - ``marker_data``
   * - the pattern in data off the block boundary keeps the link from
       training
     - the four lanes of a sublink lock together on a marker group taken
       from each lane's last ten words of hits
     - ``marker_training``
   * - a ring reset and then a realignment leave the defaults in use for
       good
     - a configuration write that no pull has copied starts a training once
       the link is aligned
     - ``config_write``, ``ring_reset_realign``

Each new run failed on the RTL before the mends (commit ``fb73304``) with its
fault's symptom, for example ``ready_credit``: ``channel 4: a packet left on
the credit given in the cycle that ends at edge 5, with sw_ready low``, and
``ring_reset_realign``: ``no flit accepted 8000 cycles after LANE_MAP0 to
LANE_MAP3 were written again``. Five existing runs checked what the mends
replace and now check the new rules (``realign``: a marker broken in every
sublink of an aligned link is one bad flit; ``core_reset``, ``ring``,
``ring_reset`` and ``ring_address``: a configuration write on an aligned
link starts a training that takes it). The bench's training check now needs
three markers, where the old lock needed four.

The first form of the credit mend put an AND of ``sw_ready`` on the
demux's ``sw_credit`` pins. The top's floorplan stopped on it
(``port sw_credit[0] reaches no partition pin``), since those pins are
placed straight over the demux's, and the gate would also have sat in the
switch port's 40 ps. The mend moved to the demux's reset port, which leaves
the demux's RTL and layout alone.

Findings of the trials
----------------------

* ``write_sweep``, a run added after the mends, started thirty trainings by
  configuration writes at many places between two markers. In 2 of 30 a
  sublink counted a lane skew: the search had started inside a marker group,
  so one lane's copy of the marker was already past. The sublink now judges a
  group only once its history holds ten words searched since the training
  started (commit ``0d9cd57``), and the run passes.
* The top's crossing check found the new flag unlisted:
  ``u_ring.config_written (ring_clk) to u_link_train.u_written_sync.stage1
  (core_clk)``. It is a level into a two-stage synchronizer, read only once
  the link is aligned, and now has its ``[[crossing]]`` entry.
* ``marker_training`` fails three of its cases, which stay as a known miss.
  Where one lane carries the pattern within 3 words of its marker at the
  same place at every group, the lane keeps two hits alike at every group,
  and the sublink does not lock. The interface says so.
* The mutant check on the top, with the bench of the first round, passed its
  limits and left four survivors, three in the lock's fourth-lane logic,
  which the twelve runs of ``design.json`` never reach, and one in the
  demux's read enables.

The layouts
-----------

The demux's RTL and flow are release 2.0's, and both revisions' GDS came out
equal to run R-036's (``make base-gds``). The sublink and both tops were laid
out from the new RTL with release 2.0's flow and settings. The whole runs
below are on the first layouts; the sublink and the tops were laid out again
after ``0d9cd57``, and the release run judges those.

==================  ==========  ==========  ===============================================
level, revision     setup (SS)  hold (FF)   sign-off command
==================  ==========  ==========  ===============================================
rxl_sublink         +7.3 ps     +3.1 ps     every layout check passed; bench failed on the
                                            runs that the new rules change
rxl_top, A          +70.4 ps    +7.0 ps     crossings failed on the new flag; levels failed
                                            with no partition run passed; bench as above
rxl_top, B          +124.1 ps   +6.3 ps     every layout check passed; levels and bench as
                                            above
==================  ==========  ==========  ===============================================

After ``0d9cd57`` the flow's own report read +5 ps and +2 ps on the sublink,
+82 ps and +8 ps on top A and +103 ps and +8 ps on top B.

Not run here: the project's own checks (``make signoff-checks``), the power
loads and the hand-off, which the release run makes.
