antenna-top-1: chip-level antenna check against the block's abstract
=====================================================================

The block's abstract states LEF 5.8 antenna figures on every signal pin, so
that a chip's antenna checker can weigh a top-level wire against the gates
inside the block. This run places the block from its abstract in a small top
design, draws a long wire to one chain input and reads what OpenROAD's
``check_antennas`` (OpenROAD 26Q2) reports for it.

It ran on the abstract committed in ``views/gilia_acq.lef``, which ``make
views`` (``flow/views.tcl`` with ``flow/lef_antenna.py``) wrote from final-4's
database, release 1.0's layout, on the pin ``sample_in_data[0]``. The file's
SHA-256 is ``898de8dec5733f912b3981238e70406021b64ce68b47578fbdd52059e1b60bd5``.

Top design
----------

``runs/antenna_top.tcl`` reads the kit's technology and standard-cell LEF and
the abstract, creates the top block ``antenna_top`` with a die of 2351.36 x
2919.68 um and places one ``gilia_acq`` (``u_acq``) FIRM at (220, 220) um. No
rows are made. The net ``antenna_net`` joins ``u_acq/sample_in_data[0]`` (west
edge, Metal3) to the top-level port ``far_end``. Its wire is one Metal3 path of
minimum width (0.2 um), drawn with ``odb::dbWireEncoder`` from the port to the
pin's edge with no end extension. The port's pin is a 0.2 um square at the far
end, inside the wire.

A port was chosen for the far end because it has no cell behind it. The block
pin's gate is then the only gate on the net, and no diffusion is joined at any
layer. A driver cell would join its output diffusion, which would raise the
kit's Metal3 limit through the PWL, unless it was joined through Metal4 and
above.

For each length the script replaces the wire, writes a DEF, reads the drawn
wire back from the DEF, runs ``check_antennas -verbose -net antenna_net`` and
parses the report. It stops on any report line that it cannot parse. Each run
took 0.3 s on 2 threads. The command, from the project root::

    openroad -no_init -exit runs/antenna_top.tcl

To check another case, set ``ANTENNA_ABSTRACT``, ``ANTENNA_PIN``,
``ANTENNA_LAYER`` (the layer of the pin's shape), ``ANTENNA_LENGTHS`` (in um)
and ``ANTENNA_WORK_DIR``. The defaults are ``views/gilia_acq.lef``,
``sample_in_data[0]``, Metal3, ``27.3 82.0 109.1 109.3 200.0`` and
``build/antenna_top``. The abstract of release 1.0 carries no antenna figures,
and a run on it gives the result described under "Gate area removed".

Results
-------

The pin states a gate area of 0.1092 um2 and partial metal areas of 0.0609 um2
on Metal1, 0.0609 um2 on Metal2 and 1.7940 um2 on Metal3. The kit limits the
cumulative area ratio (CAR) of Metal3 to 200 and sets no partial area ratio
(PAR) limit on metal layers, so the checker shows a required PAR of 0.

========  ===========  ===========  ===========  ==========  ===================  ========
Length    Wire area    PAR          CAR          Wire area   Wire and block       Checker
(um)      (um2)        reported     reported     / gate      metal / gate
========  ===========  ===========  ===========  ==========  ===================  ========
27.3      5.46         50.00        50.00        50.00       67.54                pass
82.0      16.40        150.18       150.18       150.18      167.73               pass
109.1     21.82        199.82       199.82       199.82      217.36               pass
109.3     21.86        200.18       200.18       200.18      217.73               VIOLATED
200.0     40.00        366.30       366.30       366.30      383.84               VIOLATED
========  ===========  ===========  ===========  ==========  ===================  ========

The reported ratios equal the wire area over the stated gate area at every
length, so the checker reads ``ANTENNAGATEAREA`` from the abstract. By its
figures the limit is crossed at 200 x 0.1092 / 0.2 = 109.2 um of Metal3 wire.
The checker's report at the two lengths next to the limit::

    Layer: Metal3
      Partial area ratio:  199.82
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:  199.82
      Required ratio:  200.00 (Cumulative area)
    [INFO ANT-0002] Found 0 net violations.

    Layer: Metal3
      Partial area ratio:  200.18
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:  200.18
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
    [INFO ANT-0002] Found 1 net violations.

The checker does not add the stated partial metal areas. A second run on a copy
of the abstract with the pin's Metal3 partial area raised to 100 um2 reported
the same ratios at every length. An exploratory session that wrote the library
back to LEF from the database still showed the 100 um2, so the LEF reader keeps
the figure and the checker leaves it out. With the block's own metal up to
Metal3 counted (1.9158 um2), as LEF 5.8 intends, the ratio is 17.5 higher
(last column) and the limit is crossed at (21.84 - 1.9158) / 0.2 = 99.62 um.
Note that a chip team on this flow will not see the block's share, so its
antenna margin on this pin is 17.5 ratio points smaller than the checker shows.

Exploratory sessions before the run also showed that the checker leaves out
the part of a wire that lies over the block pin's shape. A wire taken 1 um
further, over the whole pin, gave the same ratio, so the script ends the wire
at the pin's edge. A wire ending 0.3 um short of the pin was not joined to it,
and nothing was reported.

Gate area removed
-----------------

A copy of the abstract without the pin's ``ANTENNAGATEAREA`` line was made in
the scratch folder and run with the same lengths::

    sed '/^  PIN sample_in_data\[0\]$/,/^  END sample_in_data\[0\]$/{/ANTENNAGATEAREA/d}' \
      views/gilia_acq.lef > build/antenna_top/no_gate.lef
    ANTENNA_ABSTRACT=build/antenna_top/no_gate.lef openroad -no_init -exit runs/antenna_top.tcl

The checker found no gate on the net and reported no ratio and no violation at
any length, including 200 um (a ratio of 366 with the gate area stated). Its
whole report at 200 um::

    Net: antenna_net
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

An abstract without the gate figures therefore lets any wire length pass at
the chip.

Not checked
-----------

* The wire was drawn, not routed by the global and detailed routers.
* Only ``sample_in_data[0]`` on Metal3 was recorded. No via was on the top
  net, so the cut figures and the via limit of 20 were not exercised.
* Diffusion on output pins (``ANTENNADIFFAREA``) and a driver cell at the far
  end were not tried, and ``repair_antennas`` was not run.
* The kit's own antenna rule deck was not run on the top design.
