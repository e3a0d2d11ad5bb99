Integration notes
=================

These notes are for you if you place Gilia-ACQ in the receiver chip. The chip
abuts four instances in a row, west to east, on one sample stream. The block is
delivered as GDS, a LEF abstract, Liberty at the slow, typical and fast corners,
the netlist, SPEF and the SDC of mode ``func``.

Abutment
--------

Every east pin of a chain has exactly the offset (y) and layer (Metal3) of its
west counterpart, so the east pins of one instance meet the west pins of the
next with no routing between them. The chain pins are 4.2 um apart from
y = 323.82 um (run place-1). Tie the west inputs of the first instance to zero
(valids low) or drive them from the chip, and take the reports from the east
outputs of the last instance.

Each chain crosses an instance in exactly two cycles, so a bit crosses the row
of four in eight cycles. Reports from upstream instances pass unchanged, and an
instance inserts its own reports only into idle cycles.

Clock
-----

``clk`` enters on the south edge. The chip must balance the four instances so
that the mean clock arrival at their registers differs by at most 0.2 ns between
neighbours. The chain registers of each instance sit at its pins, and every
chain output changes at least 0.2 ns plus the 50 ps hold uncertainty after the
instance's mean clock arrival at the fast corner, so that allowance is what
keeps hold across each abutment. The Liberty views state the block's insertion
delay at each corner. Scan shift uses the same pin at 25 MHz.

Reset, strap and scan
---------------------

``rst_n`` is synchronous and active low, from the chip's reset tree, with
5.0 ns of the cycle outside the block. Hold it low for at least one clock edge.
The ports are closed for the cycles that the specification lists (section
Clocking and reset). ``instance_id`` must be static; give each instance its
position in the row, 0 to 3, so that packets can address it. ``scan_en`` must
be low in functional operation. Each instance has eight scan chains,
``scan_in[k]`` to ``scan_out[k]``.

Power
-----

The block's supply pins are vertical TopMetal1 straps, VDD and VSS alternating,
3.0 um wide at a 75.6 um pitch for each net. TopMetal2 is free above the block.
Run the chip's TopMetal2 straps east to west across the block, VDD and VSS
alternating, each net at a pitch of 151.2 um with the first VDD strap at
y = 37.8 um, and join them to the block's straps of the same net at every
crossing. The block's static IR drop of at most 3% per rail is measured with
feed points at exactly those crossings (``scripts/power_sources.py`` writes
them), so the chip's own drop down to TopMetal2 comes on top of it.

Signal routing inside the block uses Metal1 to Metal5. The chip may route over
the block on TopMetal2 only.
