place-1: floorplan and placement at full size
=============================================

``make place`` on synth-1 with 6 threads: floorplan 8 s, grid 14 s, global
placement and scan stitching 328 s, repair and detailed placement 123 s.

Floorplan, from ``build/gilia_acq/reports/2_floorplan.txt``::

    Cells 730254 um2 + macros 1885208 um2 at 56% utilization: core 4670469 um2
    Core 1895.52 x 2464.56 um (aspect 1.30)
    C1: 120.00 um of rows + 2 x 40 um halo = 200.34 um
    Main band 916.77 um = 2464.56 - snapshot 191.34 - 3 x 385.37 - C1 200.34
    Chain pins: 60 a side on Metal3 from y = 323.82 to 571.62 um, 4.20 um apart
    Scan: 7938 flops swapped for scan flops

Placement::

    Placed 55361 cells, 943094 um2, and 1885208 um2 of SRAMs: utilization 60.5%
    Setup at slow_1p08V_125C: WNS 0.441 ns, TNS 0.000 ns, 0 of 16633 endpoints failing

Worst path classes, ideal clocks:

=====================================  ==========  ===================================
Class                                  Slack (ns)  Cause
=====================================  ==========  ===================================
detector to queue                      +0.441      crossing decision into the free count
accumulator to detector                +1.244      16-way compare of final sums
accumulator SRAM read to capture       +1.517      7.5 ns access with 5% derate
snapshot SRAM read to capture          +1.847      6.4 ns access with derate
FFT                                    +2.174      constant products and bin sums
matched-filter trees                   +4.120
=====================================  ==========  ===================================

Placed utilization grows from 56% to 60.5% with the scan flops (about
115,000 um2), 9,961 tie cells and repair buffers. The centre channel is full
and C1 is sparse; the accumulator's add logic gathers in the centre channel
rather than at the macros' pins. Timing-driven global placement reported
-3.5 ns worst slack internally while static timing on the same database gave
+0.27 ns; this was not traced. Not run: clock tree, hold, routing.

.. image:: place_2026-12-19.png
