R-011 Flat timing and the project's own checks on the routed levels
===================================================================

These checks ran on the routed netlists of revision A: the top of R-010 (its
final layout, with the M7 straps at 8.1 um), and the sublink and the demux
from their own builds on the RTL of commit ``c6c0cbd``, the same layouts
that their whole sign-off runs passed on. Flat timing links the three
netlists with the partitions kept as hierarchy and reads each level's
extracted parasitics (every sublink copy with ``read_spef -path``), so the
top's tree, the partitions' trees and the wires on both sides of each
boundary are timed together.

Flat timing
-----------

Slack in ps, SS for setup and FF for hold, with propagated clocks:

==================================  ==========  =========  ===========  ==========
path group                          func setup  func hold  shift setup  shift hold
==================================  ==========  =========  ===========  ==========
release (flags to read enables)     +176.8      +92.0      +9,288       +92.0
check (sublink CRC to E10)          +128.7      +64.8      +9,240       +64.8
sublink to demux (flit_data)        +646.1      +31.6      +9,757       +31.6
top to demux (every band control)   +455.3      +34.6      +9,567       +34.6
flit_accept                         +455.3      +113.7     +9,567       +113.7
flit_valid                          +575.2      +65.1      +9,686       +65.1
demux band inputs, over 20 ps       n/a         +7.8       n/a          +7.8
whole design                        +45.6       +1.9       +5,030       +1.9
==================================  ==========  =========  ===========  ==========

No path misses and the total negative slack is zero in every session. The
release, the block's one path across two partition crossings, keeps 177 ps
of setup from ``u_sublink0``'s flags to ``u_sublink3``'s read enable. The
worst setup of the whole design is a demux sector register to the switch
output ``sw_data[581]`` against the north port budget. The worst hold
(+1.9 ps) lies inside the sublinks, from a FIFO read address into the
register file, within 0.1 ps of the sublink's own run (+1.8 ps).

The top's tree allows for the insertion delay in the partitions' views. The
mean clock arrival at each level's registers, from the same sessions:

=========  =========  =========
registers  SS (ps)    FF (ps)
=========  =========  =========
top        230.2      152.0
sublinks   237.0      158.0
demux      224.9      152.0
=========  =========  =========

The demux is now closed on the promise that its band inputs change no
sooner than 20 ps after the mean clock arrival at its registers (its
``set_input_delay -min 20``). Flat timing measures what the top delivers:
the earliest arrival at the first cell behind each band pin, less that
mean.

::

    demux band inputs: earliest arrival 27.8 ps after the mean clock arrival
      of 152.0 ps at the demux registers (6605 of them), at
      u_demux/flit_data[425] (u_demux/port_buffer14232/A), against the
      promised 20 ps

The closest pin is a sublink slice bit, not one of the top's own controls.
The margin of 7.8 ps holds in both modes.

Changes to the checks
---------------------

The flat timing script reported only ``flit_accept`` and ``flit_valid`` of
the top's paths into the demux, and nothing on the demux's minimum input
delay. It now reports a ``top_to_demux`` group through every band control
(``flit_valid``, ``flit_accept``, ``flit_hmask``, ``flit_vmask`` and
``rst_n``), and in each hold session the band-input margin above, with the
promise read from the demux's own constraints of that mode. The judge
fails either one when it is negative or missing. With the promise raised to
40 ps in a scratch copy of the constraints (``FLAT_SDC_DIR``), the margin
read -12 ps in both hold sessions and the check failed, as it should.

The scan shift bench of the top stopped at the first port buffer
(``FAIL scan_in[25] reaches 2 loads at net net5499``): while following a
scan input through buffers it counted the buffer's own output as a load of
the net it drives. It now leaves the driving buffer out. The placed netlists
that the bench had been run on carried no port buffers, so the fault did not
show before.

Results
-------

================================  ===============================================
check                             result
================================  ===============================================
flat timing                       met in every session (table above)
scan shift, ``rxl_top``           SCAN PASS, 26 chains through the top's pins
scan shift, ``rxl_sublink``       SCAN PASS, 4 chains, longest 705 flops
scan shift, ``rxl_demux``         SCAN PASS, 8 chains, longest 824 flops
reset check, netlists             RESET PASS (synthesized netlists of all levels)
reset check, RTL                  RESET PASS
targets, ``rxl_top``              met: SLVT 20.2% (1,717 of 8,499 cells),
                                  channels at most 12.000 um, chain 0 of 637
                                  and chain 1 of 273 flops
================================  ===============================================

At the top the scan shift loads and unloads all 26 chains, two of the top's
own, four in each sublink copy and eight in the demux, with 128 bits past
each chain's length. The ring chain ends on ``u_ring.word_is_data``, so no
held word reaches ``scan_out[1]``.

The flat sessions leave 1,539 drivers without parasitics, all of them
``CON`` outputs of full adders that drive nothing. The reset check runs on
the synthesized netlists, not on the routed ones, as its make target
defines, so the routed netlists are covered only by the scan shift and the
sign-off command's gate simulation. Before this run, ``signoff/pending``
listed the flat hold at FF as -7 ps in both modes (placed levels, ideal
clocks). Both rows are removed.
