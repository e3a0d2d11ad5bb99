cts-1: scripted clock spine, timing repair and global route
===========================================================

``flow/cts.tcl``, ``flow/cts_repair.tcl`` and ``flow/route.tcl`` on place-1,
8 threads: tree 243 s, repair 263 s, global route 233 s. Figures are estimates
from placement and global-route parasitics at the slow corner with derates.

The first trials (a stock tree below evenly spaced spine taps) gave 3.196 ns
of insertion and 1.813 ns of skew. The near taps in the main band arrived about
0.8 ns before C1, and the tree builder then stacked its own levels on top of
that difference, as the second review predicted. The fix that followed:

* Every tap gets a target arrival, the farthest register tap's time
  (1.057 ns at the tap buffer's input), and delay cells at the near taps bring
  it within about 0.1 ns. The SRAM taps aim 0.2 ns earlier. The table of each
  tap's first, target and final arrival is in the stage report.
* Groups below the taps are balanced to one leaf arrival (2.403 ns for
  registers, 2.103 ns for SRAM clock pins) by delaying the early ones.
* The 13 spine nets get a non-default rule of double width and spacing.

From ``build/gilia_acq/reports/5_1_cts.txt``::

    Spine node 0     at (  955.2,   107.6) from pin   with 4 taps on 1 branch buffers
    Spine node 4     at (  955.4,  1986.6) from 3     with 3 taps on 1 branch buffers
    Balancing every group below the taps to 2.403 ns, and the SRAM pins to 2.103 ns
    Clock nets: 2809, each with 8 loads at most

=========================  ===========  ======================  =================
Figure                     Trial        After repair (5_2)      Global route (6_1)
=========================  ===========  ======================  =================
Insertion delay (ns)       3.196        2.549                   2.591
Skew (ns)                  1.813        0.528                   0.546
SRAM pins ahead (ns)       0.971        0.348                   0.381
Setup WNS slow (ns)                     +0.322                  +0.119
Hold WNS slow / fast (ns)               +0.083 / +0.050         +0.065 / +0.050
Hold buffers                            808, 1.29% of cells     827, 1.32%
Overflow                                                        0
=========================  ===========  ======================  =================

Global route used 44.7% of Metal2, 31.5% of Metal3, 13.8% of Metal4 and
6.6% of Metal5, with no overflow. The busiest 50 um tiles (Metal2 up to 124%
of the adjusted tracks, before blockages) lie in the centre channel, at the
top of the main band below its mouth and at the south pins in the snapshot
gap; the main band is evenly loaded at 50 to 100%, and C1 stays under 80%
except at its centre. The worst setup classes are still the detector's decision into the
queue (+0.119 ns) and the accumulator's final sums into the detector
(+0.135 ns). Antenna repair left no violation.

.. image:: clock_tree_2026-12-20.png
.. image:: congestion_2026-12-20.png
