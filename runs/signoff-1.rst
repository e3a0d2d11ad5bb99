signoff-1: first full sign-off run on the routed database
=========================================================

``signoff run signoff/gilia_acq.toml -j 10`` on route-1 (``final.odb`` and
``final.gds``), both modes, three corners, 80 minutes in all (DRC alone 78).
The verdict::

    SIGNOFF FAIL gilia_acq (not signed off): 25 passed; failed: rtl, slack, electrical, record; open: mutants; not applicable: frozen, rebuilt, levels, faults
    figures: ... die_area_um2=4.7384e+06 core_area_um2=4.6716e+06 cell_area_um2=1.0204e+06 wire_length_um=2.7989e+06 power_mw=87.403 period_ns=10 setup_slack_ns=0.18925 hold_slack_ns=-0.014062
 The RTL it read is the one that
route-1 was built from, before the change that pairs the FFT's registers with
the netlist.

=============  ==========  ==================================================
Check          Verdict     Figure or cause
=============  ==========  ==================================================
lock           PASS
design         PASS
bench          PASS        ``offset_cycles`` 4,093.6, latency 26 cycles
coverage       PASS        at least 90% of lines and of branches
mutants        OPEN        25 of 30 (26 needed); control draw passed
gatesim        PASS        synthesized and final netlists, four starts each
size           PASS        42,086 synthesized cells against 1.5 x 62,000
equiv          PASS        final netlist against the synthesized one
rtl            ERROR       the FFT's array registers do not pair by name, and
                           the random runs, which cannot configure the block,
                           leave them idle
structure      PASS
crossings      PASS
placement      PASS
macros         PASS
grid           PASS
routing        PASS        no router marker, open or short
antenna        PASS
power          PASS
ir             PASS        0.07% on VDD, 0.06% on VSS, at the integration
                           notes' feed points
lvs            PASS
drc            PASS        the kit's main and extra rules, 4,675 s
goals          PASS        ``bench_offset_cycles`` 4,093.6 against at most 4,100
record         ERROR       ``runs/signoff.csv`` has no row yet: the first
                           ``--record`` run follows the ECO
frozen         N/A         nothing is frozen
rebuilt        N/A         no committed view
levels         N/A         one level
faults         N/A         no project fault listed
corners        PASS
parasitics     PASS
sdc            PASS
constrained    PASS
exceptions     PASS
clocks         PASS
electrical     FAIL        41 pins over 300 fF at slow (25 at typical, 3 at
                           fast), worst place14039/X at 391.5 fF; one SRAM
                           address pin at 0.619 ns slew against 0.595
slack          FAIL        output hold in ``func`` at the fast corner:
                           -0.014 ns, 9 of 68 chain outputs
=============  ==========  ==================================================

Worst slack by mode and corner (ns), from the run's timing reports:

=====  ===============  =======  ======
Mode   Corner           Setup    Hold
=====  ===============  =======  ======
func   slow_1p08V_125C  +0.189   +0.092
func   typ_1p20V_25C    +4.000   +0.043
func   fast_1p32V_m40C  +4.326   -0.014
shift  slow_1p08V_125C  +20.367  +0.092
shift  typ_1p20V_25C    +24.277  +0.043
shift  fast_1p32V_m40C  +26.387  +0.011
=====  ===============  =======  ======

The worst setup path at the slow corner is the accumulator's final sums into
the detector's held sums (``u_accumulator.final_sum[77]_reg`` to
``u_detector.held_sum[18]_reg``). The hold miss is the chain outputs'
minimum output delay of -0.2 ns: ``u_config_chain.out_data[8]_reg`` reaches
``config_out_flit[8]`` 1.146 ns after the clock edge, against 1.160 ns
required. The project's abutment check sees the same paths fail by up to
0.078 ns when the east instance's clock is 0.2 ns late.

The rtl failure has its fix in the RTL (commit after this run): the FFT's
registers are packed arrays of signed elements, and the trees no longer
register the constant LSB of their sums. With that RTL, rtl passes 7 of 7 and
equiv 6 of 6 on a placement built from it. The electrical, hold and skew misses
go to the ECO stage on the routed database.
