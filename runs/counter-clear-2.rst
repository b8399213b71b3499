counter-clear-2: the counter clear ECO, signed off
==================================================

Run ``counter-clear-2`` took the ECO stage with the held vias' cuts laid
as obstructions (``runs/counter-clear-1.rst``), at eight threads in the
working build, from release 1.0's routed top, then the variant's final
report and GDS, and ``signoff run --record`` at seven threads. The stage's
netlist edit is the first trial's. It took 2 minutes of detailed routing
and 12 minutes to GDS::

    ECO: 11 gates added, 5 reset nets masked at 166 pins
    ECO: 32 nets changed, 21698 held
    [INFO RSZ-0039] Resized 2 instances.
    ECO: 11 cells new or changed, 0 base cells changed:
    ECO: routing 52 nets, 20493 routed nets held as 456681 obstructions
    [INFO DRT-0199]   Number of violations = 194.
    [INFO DRT-0199]   Number of violations = 0.

The 11 gates, all in the control column (``runs/counter_clear_cells.png``),
named after their output nets with ``_gate`` added. Repair sized two of
the masking gates up to AND2x4 for the slew of their loads.

=============================  ========  ====  ==============================================
Output net                     Cell      Pins  Function
=============================  ========  ====  ==============================================
``counter_clear_word``         AO32x1    2     the counter words 4 to 8 of ``haddr[5:2]``
``counter_clear_to_waiting``   AO21x1    1     a counter write goes to WAITING (``state[0]``)
``counter_clear_to_error``     AO21x1    1     or to ERROR_FIRST in compute reset (``state[1]``)
``counter_clear_address``      NAND2x1   1     crossed word address 4 to 8
``counter_clear_n``            NAND3x1   5     ``access``, ``access_write`` and that address
``counter_clear``              INVx1     1     the clear for the masking OR gate
``counter_clear_reset_n_0``    AND2x4    55    ``reset_n`` masked with the clear
``counter_clear_reset_n_1``    AND2x2    33    ``reset_n`` masked with the clear
``counter_clear_reset_n_2``    AND2x4    67    ``reset_n`` masked with the clear
``counter_clear_reset_3``      OR2x2     10    the inverted reset masked with the clear
``counter_clear_reset_n_4``    AND2x2    1     ``reset_n`` masked with the clear
=============================  ========  ====  ==============================================

Sign-off, 76 minutes (DRC 4,574 s of it)::

    PASS  frozen       6 of 6 items passed, 135 s
    PASS  bench        15 of 15 items passed, 654 s
    PASS  equiv        6 of 6 items passed, 745 s
    PASS  gatesim      22 of 22 items passed, 751 s
    PASS  routing      6 of 6 items passed, 1170 s
    PASS  mutants      2 of 2 items passed, 2409 s
    PASS  drc          3 of 3 items passed, 4574 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=2122.4 ... power_mw=134.25 period_ns=1.017 setup_slack_ns=0.005013 hold_slack_ns=0.005331 ...
    SIGNOFF PASS cbfp_array-counter_clear: 30 passed; not applicable: antenna, rebuilt, faults, record

A run of frozen and goals alone on the same database gave the ECO's
figures::

    pass ports: 0 changes
    pass clock_tree: 0 changes
    pass placement: 0 changes
    figures: cells_added=11 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=51

The run wrote the variant's rows of ``runs/signoff.csv``. The bench on the
patched RTL and on both netlists holds the new ``test=counter_clear`` run.
Mutants caught 27 of 30 and 17 of 20 in control logic. The survivor in
the new logic holds the SATURATED counter's gate enable open, which with
an increment of 0 whenever it does not count changes only power, so no
test at the ports can catch it. The other survivors are release 1.0's, in
unchanged code.

=============================  ====================  ====================
Figure                         release 1.0           counter-clear-2
=============================  ====================  ====================
setup, worst over corners      +5.013 ps             +5.013 ps
hold, worst over corners       +5.379 ps             +5.331 ps
top's own cell area            2,121.2 um2           2,122.4 um2
wire length                    194,329 um            194,408 um
power                          134.25 mW             134.25 mW
synthesis cells                7,194                 7,246 (patched RTL)
=============================  ====================  ====================

The project's checks on the changed top, in the working build::

    SCAN PASS                                   (21 chains)
    FOUR STATE PASS                             (three orders, patched bench and RTL)
    flat setup WNS 10.7 TNS 0.0
    FLAT PASS at SS
    flat hold WNS 5.3
    FLAT PASS at FF
    VDD: top 1.016% + tile 0.314% = 1.330% (at most 2.0%) pass
    VSS: top 0.879% + tile 0.287% = 1.166% (at most 2.0%) pass
    slow: ... skew 86.5 ps
    fast: ... skew 64.7 ps
    ARRAY SKEW PASS: at most 100 ps
    check_floorplan: passed

Skew and drop equal release 1.0's. Flat setup moved from +10.8 to +10.7 ps
and flat hold from +5.4 to +5.3 ps. The new path from the fabric's held
access address to the counters' D pins and gate enables runs under the
crossing's 1,017 ps bound with 330 ps to spare (shift mode at SS, where it
is that mode's worst path).

The bench cases were seen to fail on release 1.0's RTL, where the new run
and four others end in BENCH FAIL::

    ID revision reads 0x01, expected 0x02
    a write of ISSUED took 0 wait states, CONTROL writes 5 to 5
    clear by a write of 0x3b4111ce to ISSUED with no event in flight: ISSUED reads 2, expected 0 to 0
    write of ISSUED during rst_n did not end in ERROR

The E2 fault alone (the patched RTL with the counter gates' enables
without the clear) failed the idle-clear case on all five counters.
