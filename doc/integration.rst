Integration notes
=================

These notes are for you if you place Gilia-ACQ in the receiver chip. The chip
abuts four instances in a row, west to east, on one sample stream. Every figure
below names the run that gave it. The delivered layout is release 1.1, built
from an empty build folder at commit 740e50e and signed off with the release
bars in run release-3. It keeps release 1.0.1's outline, pins, ports and
function, and draws about 12% less power. Release 1.0.1 (commit fd1867f, run
release-2) had the layout of release 1.0 (final-4, run release-1).

Views
-----

``make views`` builds every view from the final database into
``build/gilia_acq/views``. The small views are also committed in ``views/``,
and sign-off holds them equal to the ones just built.

==================================  ==========================================================
File                                Use
==================================  ==========================================================
``final.gds`` (build folder)        Layout, top cell ``gilia_acq``, built only
``gilia_acq.lef``                   Abstract for placement and routing at the top
``gilia_acq_slow.lib``,             Late timing at the slow, typical and fast corners, both
``gilia_acq_typ.lib``,              modes: read with ``read_liberty -max`` (or alone for setup)
``gilia_acq_fast.lib``
``gilia_acq_slow_early.lib``,       Early timing at the same corners: read with
``gilia_acq_typ_early.lib``,        ``read_liberty -min`` for hold
``gilia_acq_fast_early.lib``
``gilia_acq_func.sdc``,             Stand-alone constraints of modes ``func`` and ``shift``
``gilia_acq_shift.sdc``             with the port budgets written out
``gilia_acq.v``                     Netlist without fill cells, for timing and simulation
``gilia_acq_lvs.v``                 Netlist with supply connections and every cell, for LVS
``gilia_acq.spef``,                 Parasitics, nominal and one a corner, built only
``gilia_acq_{slow,typ,fast}.spef``
==================================  ==========================================================

The GDS contains the layouts of the eight SRAMs and of every standard cell,
with filler cells in the free row sites. The LEF gives the die, every signal
pin on its layer at its place, the VDD and VSS pins on the TopMetal1 straps,
and obstructions over Metal1 to TopMetal1 outside the pins. Nothing of the
block is on TopMetal2. The clock pin ``clk`` is ``USE CLOCK``, and every other
signal pin is ``USE SIGNAL`` with the direction of its RTL port. ``make
check-lef`` holds the LEF to the RTL, the clock constraint and the final
database.

Antenna figures
~~~~~~~~~~~~~~~

Every signal pin (141, ``clk`` included) carries the LEF 5.8 antenna figures of
its net inside the block, so that your antenna checker can weigh the wire that
your router brings to the pin. They are written from the final database and the
cells' own LEF antenna data.

===============================  =============================================================
Statement                        Holds
===============================  =============================================================
``ANTENNAMODEL OXIDE1``          The kit's one oxide model, on every pin
``ANTENNAGATEAREA``              Gate area of every cell input on the pin's net, in um2.
                                 Inputs only, since no output net feeds a cell input
``ANTENNADIFFAREA``              Diffusion of the pin's driver (0.7086 um2 on every output).
                                 No input carries one
``ANTENNAPARTIALMETALAREA``      Area of the block's own metal on the net, each routing layer
                                 apart: wires, via enclosures and the pin shape
``ANTENNAPARTIALCUTAREA``        Total cut area of the net's vias, each cut layer apart
===============================  =============================================================

No side areas are given, because the kit's antenna rules are area ratios. Each
input net reaches exactly one cell input, the input buffer or a hold buffer
next to the pin. Its gate area is 0.1092 um2 on 50 inputs, 0.2132 um2 on 22,
and at most 1.4508 um2 (``clk``, the spine buffer's input). No input has an
antenna diode inside the block, so the gate figure stands alone against your
wire. The largest partial metal area is 24.11 um2 on ``clk`` (21.29 um2 of it
on Metal4); the data inputs have up to 3.45 um2 (``report_in_data[28]``). These
figures are release 1.1's LEF (release-3).

Your antenna check must still cover your own wire to each pin. On Metal3 a
minimum-width wire (0.2 um) to a 0.1092 um2 input reaches the kit's cumulative
limit of 200 at 109.2 um, by the checker's count. OpenROAD's ``check_antennas``
reads the gate area but leaves out the partial metal areas (run antenna-top-1).
With the block's own metal up to Metal3 counted, as the LEF figures intend, the
same pin reaches the limit at 99.6 um. If your checker leaves them out too,
keep a margin of up to 32 ratio points on the data inputs, or place a diode
or a layer change near each input pin whose wire is long. The outputs' driver
diffusion (0.7086 um2, above the kit's 0.16 um2 step) raises their limit, and
their own gates are those of your loads.

Each Liberty view holds both modes. The functional arcs come from mode
``func``, in which ``scan_en`` is held low, and the arcs of ``scan_en`` come
from mode ``shift``. A top that holds ``scan_en`` at 0 in its functional mode
disables those arcs as the block's own SDC does. The scan inputs and outputs
are timed through the scan flops in both modes. Read the late view with
``read_liberty -max`` and the early one with ``read_liberty -min``, and
propagate the top's clock, because the clock-to-output arcs count from the
block's clock pin through its own tree. The early view differs from the late
one only in its clock-to-output arcs, which take the block's earliest paths,
up to 71 ps sooner at the slow corner and 40 ps at the fast one, on the
development copy of route-3's database. The
check and clock tree arcs carry the block's 5% derates. ``make check-models``
holds every arc of every view to the block's own timing within 2% or 50 ps.

The hand-off SDCs stand alone. Their port budgets count from the clock pin of
the register whose arrival is nearest the block's mean register arrival, as
the project SDCs do, and each keeps its comments.

Abutment
--------

Every east pin of a chain has exactly the offset (y) and layer (Metal3) of its
west counterpart, so the east pins of one instance meet the west pins of the
next with no routing between them. The 60 chain pins of each side are 4.2 um
apart from y = 323.82 um. Tie the west inputs of the first instance to zero
(valids low) or drive them from the chip, and take the reports from the east
outputs of the last instance.

Each chain crosses an instance in exactly two cycles, so a bit crosses the row
of four in eight cycles. Reports from upstream instances pass unchanged, and an
instance inserts its own reports only into idle cycles.

Hold across each abutment allows 0.2 ns between the neighbours' mean clock
arrivals plus the 50 ps hold uncertainty. Every chain output changes at least
that late after the instance's own mean clock arrival at the fast corner, and
the views carry the early clock-to-output arcs that show it. Two abutted
instances timed flat, with the east one's clock 0.2 ns late, hold with
+0.157 ns at the fast corner and meet setup with +7.346 ns at the slow
corner (release-3). The closest path is ``report_out_valid`` into the next
instance's ``report_in_valid`` register.

Every macro stands 7.68 um inside the west and east die edges and 7.56 um inside
the south and north ones, so the nearest shapes of two abutted instances are
15.36 um apart. No shape of the chip may come closer to the die than the die
edge itself.

Clock
-----

``clk`` enters on the south edge. The block's insertion delay, from the pin to
its register and SRAM clock pins with 5% derates, is:

========  ==============  ==============  ==========
Corner    Earliest (ns)   Latest (ns)     Run
========  ==============  ==============  ==========
slow      1.463           2.267           release-3
typ       0.926           1.437           release-3
fast      0.625           0.979           release-3
========  ==============  ==============  ==========

The table gives the views' minimum and maximum clock tree path arcs (rising
edge). Skew over all 7,990 register and SRAM clock pins is 0.598 ns at the slow
corner, and the SRAM clock pins arrive 0.291 ns ahead of the register mean
(release-3, the flow's own extraction). The views
give the insertion as min and max clock tree path arcs at each corner. Balance
the four instances so that their mean register arrivals differ by at most
0.2 ns between neighbours, at every corner. Scan shift uses the same pin at
25 MHz.

Reset, strap and scan
---------------------

``rst_n`` is synchronous and active low, from the chip's reset tree, with
5.0 ns of the cycle outside the block. Hold it low for at least one clock edge.
``instance_id`` must be static; give each instance its position in the row, 0
to 3, so that packets can address it. ``scan_en`` must be low in functional
operation.

Each instance has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, all on
the south edge. A high ``scan_en`` selects the scan input of every flop, opens
every clock gate through its test enable and holds every SRAM enable off, so
a shift neither reads nor writes a memory. Shift at 25 MHz in mode ``shift``.

=====  =====  =========
Chain  Flops  Wire (um)
=====  =====  =========
0      997    23,206
1      997    19,574
2      997    18,049
3      997    17,351
4      997    18,597
5      997    18,164
6      997    19,384
7      997    20,662
=====  =====  =========

Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` (run release-3). The chains are stitched by
placement, so their order of flops follows the layout and is listed in
``build/gilia_acq/reports/4_1_scan_chains.txt`` of the build.

SRAMs
-----

The block holds six ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` and two
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros. Their BIST ports are tied off
(``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``
and the BIST address, data and mask buses to 0), and ``A_DLY`` and ``B_DLY`` to
1. The write masks are tied (all bits written on the ports that write), so the
memories cannot be tested through their BIST ports from the chip.

Scan does not reach the memory arrays. It tests the logic around them up to
the macro pins, while ``scan_en`` holds the memories disabled. The arrays and
their read and write paths are exercised only by the functional testbench, on
RTL and on the netlists with the kit's SRAM models. No memory test runs on the
chip.

Power
-----

The block's supply pins are vertical TopMetal1 straps, VDD and VSS
alternating, 3.0 um wide at a 75.6 um pitch for each net. Metal5 straps,
1.6 um wide at a 37.8 um pitch, run east to west under them and cross the
SRAMs' Metal4 supply pins. TopMetal2 is free above the block.

Run the chip's TopMetal2 straps east to west across the block, VDD and VSS
alternating, each net at a pitch of 151.2 um with the first VDD strap at
y = 37.8 um and the first VSS strap at y = 113.4 um, and join them to the
block's straps of the same net at every crossing. With feed points at exactly
those crossings the static IR drop is 0.083% on VDD and 0.055% on VSS
(release-3), against 3% a rail, so the chip's own drop down to TopMetal2 comes
on top of it. The block draws 77.8 mW at the typical corner on the workload run
of the testbench (release-3; 88.2 mW in release 1.0.1).

The draw depends on what the block is doing. ``make power`` measures each
phase from the block's own state on the final netlist with extracted wires, at
the typical corner and without glitches:

=================================================  ================  ================
Phase                                              Release 1.1 (mW)  Release 1.0.1
                                                   run release-3     (mW) run power-1
=================================================  ================  ================
Idle, no pass, after configuration                 3.4               5.3
Configuration                                      7.8               10.2
Capture at 6.138 Msps                              3.6               5.5
Fill, the first 1,022 samples of each offset       24.3              36.9
Accumulation                                       108.1             119.6
=================================================  ================  ================

Accumulation is the sustained peak, so size the chip's supply for four
instances searching at once (about 430 mW). A real pass of eight entries
(133,336 cycles of capture, then 16,086 of fill and 49,408 of accumulation)
averages 31.2 mW an instance (36.4 mW in release 1.0.1).

Spare cells
-----------

The block carries 72 spare modules for fixes in metal and via layers alone.
Each module holds one scan register (``sdfrbpq_1``) behind its own clock gate
(``slgcp_1``), two ``nand2_1``, two ``nor2_1``, an ``a21oi_1``, an
``o21ai_1``, an ``xor2_1``, a ``mux2_1``, two ``inv_1``, an ``inv_4``, a
``buf_1`` and a ``buf_4``, with its own ``tiehi`` and four ``tielo`` cells:
20 cells and 254 um2 a module, 18,289 um2 in all, 1.77% of the other
standard cells' area (run trial-3). Every register of the detector, report
queue, packet decoder and pass sequencer lies within 90.4 um of a whole module,
and every standard cell within 188.1 um (``make check-spares``, run trial-3).

``views/gilia_acq_spares.csv`` lists every spare cell with its module, cell,
place, orientation, the tie net and tie cell on each input, and its open
outputs. It is generated by ``make spare-map`` from the final database.

======================  ==========================================================
Net or pin              State as built
======================  ==========================================================
``spare_NN_low_K``      tie low from ``spare_NN_lo_K``, at most seven inputs each
``spare_NN_high``       tie high from ``spare_NN_hi``, on the register's reset
``spare_NN_gate/GATE``  on ``spare_NN_low_0``: the gate is closed
``spare_NN_gate/SCE``   ``scan_en``, so the register shifts with the chains
``spare_NN_clock``      the gate's output, the register's only load
``scan_spare_NN_scd``   chain input, from the buffer ``scan_spare_NN_data``
``scan_spare_NN_sce``   ``scan_en``, from the buffer ``scan_spare_NN_enable``
``scan_spare_NN_q``     the register's output, to the buffer ``scan_spare_NN_out``
======================  ==========================================================

The clock gate hangs on the tree like every other small gate and is balanced
with it, so a fix that needs a register cuts the gate's enable from its tie and
joins it to the enable, and the register's data input likewise. The three
``scan_spare`` buffers are not spares. The spares and the nets at their pins
are ``dont_touch`` in the database, so clear that flag on the cells and nets
that a fix rewires.

Fill and density
----------------

The GDS holds filler cells in every free row site but no metal or Activ fill,
and sign-off did not check density. The kit's density rules are therefore the
chip's, checked on the chip's GDS with the block's layout in it. The abstract
blocks Metal1 to TopMetal1 over the whole block outside its pins, so your fill
over the block must come from a fill run on the chip's layout, not from routing
tools that read the abstract. TopMetal2 is free. The added capacitance is
covered by the slack of the signed-off run, +0.737 ns of setup at the slow
corner and +0.055 ns of hold at the fast corner in mode ``func`` (release-3).
If the chip's fill over the block could take more than that, time the block
again with its wires extracted together with the fill.

DRC and LVS
-----------

Sign-off ran the kit's DRC deck and LVS on the block's GDS with the SRAMs as
black boxes. It takes the SRAM layouts out of the GDS, compares their pins, and
checks spacing and shorts to their metal (release-3: no DRC marker, LVS
clean). Its marker databases therefore hold nothing inside or between the
SRAMs.

The project's own check (``make check-macro-edges``) runs the kit's main rules
on a band 12 um either side of every macro outline of the final GDS, with the
SRAM layouts in it, and on each SRAM layout alone. The band holds no marker
within 1.80 um of an outline, also with the deck's extra rules (final-3). Run
alone, the layout of each snapshot SRAM (``RM_IHPSG13_1P_512x64_c2_bm_bist``)
carries 1,024 ``metal1_pin_Offgrid`` markers on its Metal1 pin shapes, from
(687.48, 34.20) um of the macro on. They are the kit's, so your chip DRC will
show them twice. The accumulator SRAM's layout alone is clean.

Run your chip DRC on the GDS, which contains the SRAM layouts. For LVS at the
top, use ``gilia_acq_lvs.v`` with the kit's SRAM and cell netlists, or treat the
block as a black box against its LEF pins.

Fixing in metal
---------------

From release 1.2 the layout carries 72 spare-cell modules (run trial-3), so that a
fault found after the base layers are made can be fixed by changing metal and
via layers alone. Every register of the detector, report queue, packet decoder
and pass sequencer has a whole module within 100 um, and
``views/gilia_acq_spares.csv`` lists every spare cell with its place and ties
(Spare cells, above). The cells of module NN are named ``spare_NN_<name>``:

======================  =============  ==============================================================
Name                    Cell           Connection in the release
======================  =============  ==============================================================
``flop_0``              ``sdfrbpq_1``  on a scan chain, ``D`` tied low, ``RESET_B`` high
``gate``                ``slgcp_1``    ``CLK`` on the tree, ``GATE`` tied low, ``SCE`` on ``scan_en``
``hi``                  ``tiehi``      net ``spare_NN_high``
``lo_0`` to ``lo_3``    ``tielo``      nets ``spare_NN_low_0`` to ``spare_NN_low_3``
``mux``                 ``mux2_1``     inputs tied low, output open
``xor``                 ``xor2_1``     inputs tied low, output open
``nand_0``, ``nand_1``  ``nand2_1``    inputs tied low, outputs open
``nor_0``, ``nor_1``    ``nor2_1``     inputs tied low, outputs open
``aoi``                 ``a21oi_1``    inputs tied low, output open
``oai``                 ``o21ai_1``    inputs tied low, output open
``inv_0``, ``inv_1``    ``inv_1``      inputs tied low, outputs open
``inv_2``               ``inv_4``      input tied low, output open
``buf_0``               ``buf_1``      input tied low, output open
``buf_1``               ``buf_4``      input tied low, output open
======================  =============  ==============================================================

The register's clock comes through the module's own gate (net
``spare_NN_clock``), so a fix that needs a register only moves ties: take the
gate's ``GATE`` from its tie to the enable, or to ``spare_NN_high``, and the
register's ``D`` to its next state. The register keeps its place on the scan
chain, so its ``Q`` is already on a net, to which you add the loads.

A fix goes through these steps, each a make target or a file of its own in
``eco/NAME/``:

#. Write the change as a patch to the RTL, ``eco/NAME/rtl.patch``, with paths
   that start ``a/rtl/`` and ``b/rtl/``. The patch is not applied to
   ``rtl/``.
#. Synthesise the patched RTL with ``make metal-eco-synth ECO=NAME``. It
   copies the sources, applies the patch and runs the project's synthesis in
   ``build/gilia_acq/eco/NAME/synth/``. Its ``build/gilia_acq/1_synth.v`` is
   the reference netlist for the equivalence check.
#. Map the new logic onto spare cells near the registers that it touches and
   write the edits in ``eco/NAME/connections.txt``, one a line:
   ``connect PIN NET`` moves a pin onto a net, and ``cut PIN`` leaves it open.
   A pin is written ``INSTANCE/PIN`` as in ``final.v``. A net is named as in
   ``final.v``, by a new name (the net is made), or by a pin whose net is
   meant. To put a gate into an existing net, move the old driver's output
   onto a new net and connect the spare's output to the old one.
#. Run ``make metal-eco ECO=NAME``, with ``ECO_DB=path`` for a database other
   than ``build/gilia_acq/final.odb``. The stage starts the incremental global
   route, makes the edits, destroys the wires of every touched net, ends the
   incremental route and runs the detailed router. Fill stays as it is. The
   stage also reads ``eco/NAME/func.sdc`` if there is one (step 5).
#. Sign off with a configuration of the ECO's own (``signoff/eco_probe_1.toml``
   is the pattern), whose ``[frozen]`` start is the released database and
   keeps ``base_layers``, ``placement``, ``pins`` and ``outline``, and whose
   ``files.synth`` is the netlist of step 2. The project's functional SDC
   holds every spare gate's enable at 1, so a fix that drives an enable needs
   an SDC of its own, listed after the project's, that takes the case
   analysis off that pin (``eco/probe-1/func.sdc``). Run the configuration with
   ``--only frozen,equiv,slack,clocks,electrical,routing,drc,lvs``.
#. Measure the clock with ``scripts/clock_report.tcl`` on the ECO's database
   and slow-corner SPEF.

The stage writes, in ``build/gilia_acq/eco/NAME/``:

==================================  ==============================================
File                                Content
==================================  ==============================================
``final.odb``, ``final.def``        the rewired database
``final.v``                         netlist without fill cells or supplies
``final_lvs.v``                     netlist with supplies and fill cells
``final_slow.spef`` and so on       the flow's extraction at each corner
``final.gds``                       layout
``reports/metal_eco.txt``           each edit, each touched net and each step's time
==================================  ==============================================

The stage takes the non-default rule off the routed clock spine before it
routes, because the incremental detailed route otherwise reworks spine wires
near the edits and can leave them over the antenna ratio. It never repairs an
antenna with a diode, which would be a new cell. The stage stops with an error
on a net that the edits leave with two drivers or with loads and no driver, on
a router or antenna violation, on a cell that differs from the input database
in master, origin or orientation (``scripts/same_cells.tcl``), or on a net
that the extracted layout leaves open. A net that breaks the antenna rule needs
a shorter path, such as a spare nearer its driver.

Probe-1 (run eco-probe-1) went through these steps on trial-3. It adds a flag
to PASS_END bit [25] with one spare register, its gate and five spare gates
from two modules, in 17 edits. The stage took 15 minutes, 12 of them in the
detailed router. Sign-off passed frozen, equiv, slack, clocks, electrical,
routing, lvs and drc, and the frozen check found no cell added, removed,
resized or moved, with 17 nets rerouted. drc alone took 69 minutes at six
threads. Insertion delay (2.364 ns) and the
largest clock-net fanout (8) did not change, and skew went from 0.522 to
0.523 ns. Check the fanout of every net that a fix taps: the probe's first
run put two loads on a net that already drove eight, which the stage now
refuses.
