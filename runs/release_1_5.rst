Release 1.5
===========

Release 1.5 is one layout of release 1.4's RTL, built at the 144 MHz grade's
periods and signed off at both grades. The record of the grade itself, with
its path classes and attempts, is *The 144 MHz grade*. This record gives the
sign-off runs, the figures against release 1.4 and the release run.

Sign-off runs
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran on the working build of
3bfe3e0, the layout that the flow of 6deac74 builds. Each grade's run
printed:

::

    SIGNOFF FAIL rawc (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record
    figures: bench_pixels_per_cycle=8 bench_cycles=26831 synth_cells=36866 ... power_mw=106.36 period_ns=8.333
      setup_slack_ns=0.50744 hold_slack_ns=0.093946 ... max_delays_ns=8
    SIGNOFF FAIL rawc-144 (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record
    figures: bench_pixels_per_cycle=8 bench_cycles=26832 synth_cells=36866 ... power_mw=127.63 period_ns=6.944
      setup_slack_ns=0.040894 hold_slack_ns=0.093946 ... max_delays_ns=6.667

Every other check passed at both grades: the grade checks (reset check on
the RTL and the netlist, gate probe on the RTL and the final netlist,
clock-cell drop and the three power cases), the clock branches, the
floorplan check on the final DEF, scan shift through all 8 chains, and the
kit's extra DRC rules (862 rules, no marker). The whole ``make signoff``
took 2,487 s.

The 120 MHz grade's run failed one fault, ``spare_group_out_of_reach``,
whose move of one status group no longer broke the status set's reach on
this layout. The fault was re-aimed (*The 144 MHz grade*, Failures on the
way). The 144 MHz grade's run failed that fault and three more:

* ``bist_stuck_cell`` and ``row_rules_never_set`` named the bench runs
  ``run/test=bist`` and ``run/test=rowrules``, while the 144 MHz grade's
  runs carry its plusargs in their names
  (``run/test=rowrules,link_period_ns=6.667``). The runs did fail, so
  these two faults now stand in each grade's configuration with its own
  run names.
* ``scaled_shift_model_arc`` runs ``make compare-model``, which inherited
  ``GRADE=144`` from the make that started sign-off and so compared the
  144 MHz grade's untouched model. Sign-off now starts without the make's
  variables.

The faults check alone then passed 11 of 11 at both grades::

    PASS  faults       11 of 11 items passed, 132 s      (rawc-144)
    PASS  faults       11 of 11 items passed, 133 s      (rawc)

Against release 1.4
-------------------

Release 1.4's figures are from its recorded sign-off (2d7b55b's layout) at
the 120 MHz grade. The power figures are at the typical corner.

=====================================================  ====================  ====================  ====================
target                                                 1.4, 120 MHz          1.5, 120 MHz          1.5, 144 MHz
=====================================================  ====================  ====================  ====================
synthesized cells                                      35,988                36,866                36,866
cell area, final layout                                879,191 um2           891,607 um2           891,607 um2
setup slack, every mode, slow corner                   +0.408 ns             +0.507 ns             +0.041 ns
hold slack, every mode, every corner                   +0.100 ns             +0.094 ns             +0.094 ns
static IR drop at the virus power, worst rail          0.38% (4.58 mV)       0.39% (4.72 mV)       0.47% (5.66 mV)
drop at clock buffers and gates, VDD / VSS             4.20 / 4.54 mV        4.12 / 4.52 mV        4.95 / 5.43 mV
virus power, sign-off ``power_mw``                     106.68 mW             106.36 mW             127.63 mW
clock network at the virus, ``clock_power_mw``         14.95 mW              14.68 mW              17.61 mW
workload power, power script                           73.23 mW              72.99 mW              87.58 mW
idle power, power script                               7.22 mW               6.96 mW               8.35 mW
frame average                                          67.45 / 26.04 mW      67.20 / 25.79 mW      80.51 / 27.17 mW
                                                       at 96 / 30 fps        at 96 / 30 fps        at 115 / 30 fps
clock latency at slow, register means                  2.42 / 2.09 ns        2.50 / 2.06 ns        the same layout
clock skew, worst clock                                0.212 ns              0.226 ns              0.226 ns
timing models at the ports, slow / fast                0.15% / 0.33%         0.22% / 0.47%         0.22% / 0.47%
mutants caught, all and control                        93.3% and 85%         93.3% and 85%         93.3% and 85%
RTL coverage, lines and branches                       98.1% and 97.2%       98.1% and 97.2%       98.1% and 97.2%
=====================================================  ====================  ====================  ====================

At 120 MHz the new layout takes 0.32 mW less at the virus and 0.26 mW less
in idle than release 1.4, although it holds 878 more synthesized cells. Its
clock network takes 0.27 mW less.

Release run
-----------

The first release run took a clean checkout of 991cc22 beside the lock and
ran ``make finish`` (283 s) and ``make signoff SIGNOFF_FLAGS=--release``
(2,760 s). Its final DEF equals the working build's byte for byte. The 120
MHz grade passed, with its grade checks, and so did the extra DRC rules
(862 rules, no marker), the floorplan check and scan shift::

    SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels
    SIGNOFF FAIL rawc-144 (not signed off): 31 passed; failed: faults; not applicable: frozen, levels
            fail scaled_shift_model_arc: the command exited with 0 and did not print 'figures differ by more than 1%'

The fault's own ``make compare-model`` still took ``GRADE=144``, this time
from the environment, where make puts the variables of its command line, and
so compared the 144 MHz grade's untouched model. Run by hand with
``GRADE=144`` in the environment, the faults check failed the same way, and
without it passed 11 of 11. Sign-off of a grade now starts without
``GRADE`` and ``SIGNOFF_FLAGS`` in its environment (73954df).

The second release run, on a clean checkout of 73954df, passed the 120 MHz
grade again (``SIGNOFF PASS rawc: 32 passed; not applicable: frozen,
levels``), its grade checks, the 144 MHz grade's grade checks and the extra
DRC rules. Its 144 MHz sign-off could not run nine of its eleven faults,
because the machine's disk filled while the faults copied the project::

    ERROR faults       2 of 11 items passed, 37 s
            error missing_power_activity: the project could not be copied: [Errno 28] No space left on device: ...

The old build folders of earlier releases were removed, and the third run
started from another clean checkout of the same commit.

The third release run, on a clean checkout of 73954df in an empty build
folder beside the lock, passed. ``make finish`` took 209 s and ``make
signoff SIGNOFF_FLAGS=--release`` 2,873 s::

    SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels
    sign-off of the 120 MHz grade: 858 s
    grade checks: PASS, all 6 steps
    SIGNOFF PASS rawc-144: 32 passed; not applicable: frozen, levels
    sign-off of the 144 MHz grade: 913 s
    grade checks: PASS, all 6 steps
    check_floorplan: passed
    scan_shift: PASS
    PASS  drc          3 of 3 items passed, 1358 s      (the kit's extra rules, 862)
    signoff rc=0 2873 s

Both grades' lock checks compared the project with the lock and passed. The
grade checks gave the same power, drop and frame averages as the recorded
run::

    power_cases: PASS  virus: 106.36 mW at clk_pix 8.333 ns, clk_link 8.000 ns, target at most 108.0 mW
    power_cases: PASS  workload: 72.99 mW at clk_pix 8.333 ns, clk_link 8.000 ns, target at most 78.96 mW
    power_cases: PASS  idle: 6.96 mW at clk_pix 8.333 ns, clk_link 8.000 ns, target at most 12.33 mW
    power_cases: PASS  virus: 127.63 mW at clk_pix 6.944 ns, clk_link 6.667 ns, target at most 129.6 mW
    power_cases: PASS  workload: 87.58 mW at clk_pix 6.944 ns, clk_link 6.667 ns, target at most 94.75 mW
    power_cases: PASS  idle: 8.35 mW at clk_pix 6.944 ns, clk_link 6.667 ns, target at most 14.8 mW
    PASS  VDD: worst clock cell clk_link_register_delay_0 drops 4.95 mV (0.412%), limit 14.4 mV (1.2%)
    PASS  VSS: worst clock cell g_slice_1_u_slice_u_rate_buffer_u_memory_u_macro_A_clock_root drops 5.43 mV (0.452%), limit 14.4 mV (1.2%)

The final DEF, the views of both grades, the pictures and the recorded
figures came out equal to the committed ones byte for byte. The final GDS
differs from the working build's only in the date of its header.
