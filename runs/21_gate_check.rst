Clock gate check
================

The power release put 77 more RTL clock gates on registers that load rarely, beside the 55 of release
2.0. Sign-off's bench cannot see whether a gate's enable equals its bank's load condition, and two
kinds of gate mutants (a read-data capture enable and an ingest address enable stuck at 1) show at no
port. scripts/gate_check.py (``make gate-check``) now holds every gate to the loads of the registers
behind it on the nine bench runs, as the specification's Verification section describes.

First run
---------

The elaborated RTL has 132 sg13g2_slgcp_1 cells, each the cell of one bcr_clock_gate, on 11,580
register bits, and every gated clock reaches flip-flop clock pins alone. Every run passes on the
elaborated netlist with the monitor bound in:

.. code-block:: text

   gate_check: 132 clock gates on 11580 register bits
   gate_check: run workload: BENCH PASS, 356645 clk and 89161 pclk edges, 2696765 gate openings, 65292 without a change
   gate_check: 11353145 openings, 371267 loading the same value, 5418 with no register enabled; per gate in build/gate_check/report.tsv
   gate_check:   open with no register enabled: u_fit.u_fit_gate, 5418 of 87213 openings
   gate_check: PASS: 132 gates, each within its figures in tests/cases/gate_check/ceilings.tsv, and every run passes

39 gates never open without a change. The gates with the largest share of openings that change
nothing, summed over the nine runs, are below. All but the fit gate reload an unchanged value, which
depends on the data.

====================================================  ========  ======  ==========  =====
gate                                                  openings  loads   same value  idle
====================================================  ========  ======  ==========  =====
u_warp.u_tracker.u_slot_base_gate                     194,880   7,593   187,287     0
u_fit.u_fit_gate                                      87,213    43,341  38,454      5,418
u_fit.u_capture_gate                                  68,509    36,670  31,839      0
u_norm.u_pipe_gate                                    110,441   84,567  25,874      0
u_warp.u_tracker.table_band[0].table_entry[1].u_gate  5,082     1,920   3,162       0
====================================================  ========  ======  ==========  =====

The other 11 entries of the tracker's shift table are alike (3,048 to 3,160 of about 5,080 openings).
Entry j of a band takes every fourth shift that the tracker asks for the band, and that shift often
equals the one that the entry holds.

The fit gate is open in 5,418 cycles in which none of its 609 registers is enabled, 1,012 of them on
the sustained workload. A probe of the fit's state in those cycles on the workload gave 961 in
StateRead (the cycle that issues a job's target read), 15 in BaseWait, 15 in StateWait and 21 in
Write. Its enable, fit_busy, covers every state of a job, while the registers load only in some of
those cycles (the queue's pop, a measurement, the read data's arrival and the blend). The RTL is kept
as it is, and the miss stands in signoff/pending.

A first version took a register's own enable as its whole load condition and failed the two line
gates with lost loads (u_ingest.u_line_gate in 1,984,267 cycles, u_warp.u_line_gate in 1,211,732).
Both keep only part of the condition inside the gated process (line_index stops at 3, early_lines at
16), so the gate holds the rest. Those closed-cycle counts are now ceilings like the others, and only
the four gates whose registers keep a whole condition (u_accum.u_pipe_gate, u_fit.u_fit_gate,
u_lanes.u_rows_gate, u_norm.u_pipe_gate) are judged cycle by cycle, with a ceiling of zero.

Faults
------

Sign-off's faults check (``signoff run signoff/bcr.toml --only faults -j 1``) planted all six faults
of tests/faults and passed, 6 of 6 in 711 s. The bench column is the check's own runs on the
elaborated netlist.

===========================  =====================================  ==============================================
fault                        bench                                  clock gate check
===========================  =====================================  ==============================================
capture_enable_high          9 of 9 pass                            fails: 11 ring capture gates open in 1,985,246
                                                                    cycles, ceilings 27,095 to 86,921
address_enable_high          9 of 9 pass                            fails: 4 address gates open in 1,984,734
                                                                    cycles, ceilings 83,785 to 97,930
sol_error_load               3 runs fail (``ERRORS reads``)         fails: u_ingest.u_sol_error_gate loads in 267
                                                                    cycles, floor 272
fit_gate_pop                 3 runs fail (line 32 beat 0 differs)   fails: u_fit.u_fit_gate closed in 3,608 cycles
                                                                    in which a job register loads, ceiling 0
ring_read_enables            sign-off bench fails (used accesses)   not judged
fetch_row_enables            sign-off bench fails (used accesses)   not judged
===========================  =====================================  ==============================================

A check that cannot run fails. Each case below was made once by hand and gave exit status 1 with the
line shown.

=================================================  ================================================================
case                                               result
=================================================  ================================================================
ceilings.tsv missing                               ``FAIL: tests/cases/gate_check/ceilings.tsv is missing``
a figure replaced by x                             ``FAIL: ... line 10 cannot be read``
a gate left out, an unknown gate added             ``FAIL: u_outq.entry[3].u_gate: not in ...``, ``... no such gate``
yosys or verilator not on the path                 ``FAIL: yosys is not installed``, ``verilator is not installed``
Debian's Verilator 5.032 in place of 5.046         ``FAIL: ... holds figures of Verilator 5.046 ..., and this is
                                                   Verilator 5.032 ...``
tests/gate_check/monitor.sv missing                ``FAIL: tests/gate_check/monitor.sv is missing``
a run's time limit cut to 2 s                      ``FAIL: run +test=workload: the monitor reported 0 of 132 gates``
a monitor line in another form                     ``FAIL: run +test=workload: cannot read 'gate_check: gate 0 opened``
=================================================  ================================================================

Before the simulator was recorded, the run with Verilator 5.032 moved the figures of 112 gates,
because the reset and error runs draw their stimulus from $urandom. The file now names the
simulator and the runs, and the check fails when either differs.

Time and what was not run
-------------------------

The check takes 88 s from an empty build folder on three threads (Yosys 2 s, Verilator 60 s, the
nine runs three at a time), and runs as the last step of CI. The whole CI was not run for this
record, so its total is not measured. ``make signoff`` runs the check for the base revision only,
since the arbitration revision moves the ring writes and with them the figures. Sign-off's mutants
check does not run this check, so a gate mutant that no port shows is still caught only by the
check's own faults.
