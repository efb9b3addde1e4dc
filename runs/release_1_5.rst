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

RELEASERUN
