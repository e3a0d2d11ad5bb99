Gilia-ACQ interface
===================

This page describes what you see at the ports of one Gilia-ACQ instance and in
the registers that packets load, and what happens wherever two requests meet on
one resource. Packet and report layouts, the arithmetic and the cycle rules are
in :doc:`plan`, and are not repeated here.

Ports
-----

=====================  ===  =====  =====  ==================================================
Port                   Dir  Width  Edge   Use
=====================  ===  =====  =====  ==================================================
``clk``                in   1      south  Core clock, 100 MHz; 25 MHz during scan shift
``rst_n``              in   1      south  Synchronous reset, active low
``instance_id``        in   2      south  Position in the row, tied off by the chip
``scan_en``            in   1      south  Scan enable; also opens every clock gate
``scan_in``            in   8      south  Scan chain inputs
``scan_out``           out  8      south  Scan chain outputs
``sample_in_data``     in   8      west   I in [7:4], Q in [3:0], two's complement
``sample_in_valid``    in   1      west   Sample valid
``sample_out_data``    out  8      east   ``sample_in_data`` two cycles later, while
                                          ``sample_out_valid`` is high
``sample_out_valid``   out  1      east   ``sample_in_valid`` two cycles later
``config_in_flit``     in   16     west   Packet flit, bit 15 set only in a header
``config_in_valid``    in   1      west   Flit valid
``config_in_last``     in   1      west   Last flit of a packet
``config_out_flit``    out  16     east   Every flit, unchanged, two cycles later
``config_out_valid``   out  1      east
``config_out_last``    out  1      east
``report_in_data``     in   32     west   Upstream report word
``report_in_valid``    in   1      west   Upstream report valid
``report_out_data``    out  32     east   Upstream words two cycles later, own words in
                                          idle cycles
``report_out_valid``   out  1      east
=====================  ===  =====  =====  ==================================================

Every chain has exactly two cycles of latency for every bit of a valid
transfer. While a chain's valid is low, its data pins are undefined. There is no
backpressure on any chain. ``instance_id`` must be static while ``rst_n`` is
high. ``scan_en`` must be low in functional operation.

Registers loaded by packets
---------------------------

=================  ======  ========  ================================================
Register           Bits    Reset     Loaded by
=================  ======  ========  ================================================
Code               1,023   none      LOAD_CODE, 15 chips per payload flit
Code loaded        1       0         LOAD_CODE of the right length
Threshold          12      none      LOAD_THRESHOLD
Threshold loaded   1       0         LOAD_THRESHOLD of the right length
NCO word, 0 to 7   32      none      LOAD_ENTRY, entry in the header's argument
Entry enable       8       0         LOAD_ENTRY, flit 2 bit 2
Entry loaded       8       0         LOAD_ENTRY of the right length
Snapshot valid     1       0         set by a complete capture, cleared by a start
                                     without reuse
=================  ======  ========  ================================================

None of these registers can be read back. The host learns the outcome of each
packet from the error reports: a packet that draws no error has taken effect.

Requests that meet
------------------

The sequencer is idle, capturing, searching or draining. Busy covers the last
three, until the pass-end word enters the report queue. The table gives the
outcome of each request in each state.

===============  ==================  ==================  ==================  ==========================
Request          Idle                Capture             Search              Drain
===============  ==================  ==================  ==================  ==========================
LOAD_*           written through     refused, busy       refused, busy       refused, busy
START            checked, see plan   refused, busy       refused, busy       refused, busy
START, reuse     checked, see plan   refused, busy       refused, busy       refused, busy
ABORT            ignored             capture stops,      replay stops,       valids cleared, aborted
                                     aborted pass end    aborted pass end    pass end; ignored if
                                                                             decoded after the edge
                                                                             that judges the last
                                                                             window
===============  ==================  ==================  ==================  ==========================

Other meetings:

* Packets are serial on one chain, so a load cannot overlap a start. A load is
  judged at its header: if the block is busy then, the whole packet is refused,
  even if the pass ends before its last flit.
* A START whose flit reaches the pins one cycle before the pass-end word enters
  the queue, or later, sees the block idle.
* An abort and the natural end of a pass: if the abort is decoded at or before
  the edge at which the last window is judged, it wins and the pass ends
  aborted. Otherwise it is ignored. Either way there is exactly one pass end.
* An error and an insertion of the pending error in the same cycle: the pending
  word leaves unchanged and the new error starts a new pending word.
* A report from upstream and an own report: the upstream word always wins, and
  the own word waits.
* The pending error and the queue head: the pending error goes first.
* The report queue is full up to the reserve: new crossings are dropped and
  counted, and markers, maximum words and pass end still enter.

Reset
-----

A reset of the block is a reset of its one clock domain. The closed cycles
around ``rst_n`` are listed in :doc:`plan` (section Clocking and reset). A packet
cut by reset is lost, with its writes up to the cut left in place and its
loaded flag clear. The decoder then discards payload flits up to the next header
and sends one framing error. Reports in the queue and a pending error are lost,
and a pass in progress ends without a pass-end word. After reset every loaded
flag is clear, so a START is refused until the code, the threshold and an
enabled entry are loaded again, and a START with reuse is refused until a
capture has completed.

The first flit at ``config_in`` that is accepted after reset is at the third
edge after the last edge at which ``rst_n`` is sampled low. A header there is
decoded normally.
