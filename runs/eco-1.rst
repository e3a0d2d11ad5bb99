eco-1: scripted ECO on route-1
==============================

``make eco`` (``flow/eco.tcl``) on ``final.odb`` with its SPEF, 8 threads,
34 min 10 s. Figures are the flow's own extraction of ``eco.odb``; sign-off,
DRC and LVS were not run on it yet.

The ECO put a ``dlygate4sd1_1`` between the east register and the output buffer
of the 12 chain outputs with less than 0.03 ns of hold at the fast corner, one
cell ahead of each of the six SRAM clock taps (chosen by trying each candidate
against 0.3 ns ahead of the register mean), 12 fanout buffers and 35 upsized
drivers for capacitance, one buffer on an SRAM output, 56 hold buffers (mostly
accumulator SRAM inputs after the clock change) and one antenna diode: 88
cells added, 41 resized. 180 nets were routed again.

The router's incremental pass cut five clock spine nets (``clk`` and four
spine or branch outputs) without reporting a violation: it dropped their long
Metal4 segments. The script now compares each spine net's length with the
input and routes again any net that comes out 20 um or more shorter; after that
all 13 spine nets are within 3.5 um of their input lengths.

==================================  ===============  ==============
Figure                              Before (route-1)  After (eco-1)
==================================  ===============  ==============
Setup WNS, slow (ns)                -0.026           +0.202
Hold WNS / TNS, fast (ns)           -0.027 / -0.187  +0.018 / 0
Chain output hold, fast (ns)        -0.013           +0.044
SRAM input hold, fast / slow (ns)   -0.027 / +0.066  +0.038 / +0.142
Max capacitance / slew violations   41 / 1           3 / 0
Insertion, slow (ns)                2.608            2.604
Skew, slow (ns)                     0.628            0.527
SRAM lead on the register mean      0.408            0.307
==================================  ===============  ==============

``make check-clock`` on ``eco.odb``: ``CLOCK PASS``, skew 0.527 ns, insertion
2.604 ns, SRAM pins 0.256 to 0.329 ns ahead of the register mean.

Left: two repair buffers (``place14119/X`` 0.31 pF, ``place14104/X`` 0.30 pF)
pushed over the 300 fF limit by the upsized loads, and one SRAM output
(``u_snapshot.u_even`` A_DOUT[17]) at 0.07 pF against 0.064; a spine branch
buffer drives 11 loads against the fanout limit of 8. The next round gives the
upsizing a margin of about 10% and buffers every SRAM output within it. Not run
on eco-1: sign-off, DRC, LVS, and the hold-buffer, abutment and model checks.
