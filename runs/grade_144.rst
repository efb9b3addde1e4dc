The 144 MHz grade
=================

The 144 MHz grade runs ``clk_pix`` at 6.944 ns and ``clk_link`` at
6.667 ns on release 1.4's outline, pins, taps and abstract. This record
follows it from release 1.4's layout, timed at the new pair, to the one
layout that both grades sign off. The derivation stands in *Architecture*,
section Speed grades, and *Floorplan*, section Speed grade timing. Every
timing figure below is sign-off's at the slow corner in func, with its own
extraction, unless the line says otherwise.

Release 1.4's layout at the new pair
------------------------------------

The first run timed release 1.4's final layout (the build of 2d7b55b) with
the 144 MHz grade's configuration, ``--only timing``. It failed slack::

    FAIL  slack        43 of 45 items passed, 188 s
            fail setup/func/slow_1p08V_125C: -0.83049 ns (at least 0), g_slice[0].u_slice.u_predict.recon[13]$_DFF_P_/Q
            to g_slice[0].u_slice.u_predict.rounded[27]$_DFF_P_/D; 113 of 16949 endpoints miss, by 17.33 ns in all

Hold stayed at +0.100 ns and the clocks, electrical, constraint and
exception checks passed. *Floorplan* lists the failing classes and their
causes. All of them but the ports sat in logic that synthesis had mapped
for 8.333 ns, so the first attempt changed only the period that synthesis
and the layout see.

Attempts
--------

================  ==================================================  ==========  ==========  ==========  ==========  ===============
run               what changed                                        setup,      hold        virus       virus       decided
                                                                      144 MHz                 144 MHz     120 MHz
================  ==================================================  ==========  ==========  ==========  ==========  ===============
release 1.4       built for 8.333 / 8.0 ns                            -0.830 ns   +0.100 ns   not run     106.68 mW   a new layout
(2d7b55b)                                                                                                             is needed
trial 1           release 1.4's RTL and flow, constraints at          +0.016 ns   +0.083 ns   127.51 mW   106.26 mW   one layout for
                  6.944 / 6.667 ns, crossing bound still 8.0 ns                                                       both grades
grade's layout    the same with the grade's constraints, crossing     +0.041 ns   +0.094 ns   127.63 mW   106.36 mW   released
(6deac74)         bound 6.667 ns
trial 3           the routed repair brings port registers to their    +0.041 ns   +0.094 ns   not run     not run     dropped: no
                  clock's mean                                                                                        register moved
================  ==================================================  ==========  ==========  ==========  ==========  ===============

Trial 1 was placed first. Its detailed placement, with ideal clocks, met
register-to-register setup at 144 MHz to -0.01 ns, and only the macros' read
paths missed, by up to 0.99 ns, which the early macro clock of the clock-tree
stage is there to meet. Synthesis at 6.944 ns gave 36,671 cells against
36,004 at 8.333 ns, 1.9% more. The routed trial then met every class and came
out at 127.51 mW at the 144 MHz virus and 106.26 mW at the 120 MHz virus,
inside both grades' bars. These figures decided the question of one layout
or two. The power bars of the two grades differ by the clock ratio alone,
the dynamic power scales with it (127.51 / 106.26 = 1.200), and the block
leaks 0.015 mW, so one layout meets both grades' power bars or neither. A
second layout for the 120 MHz grade would only give back the cells that
closing at 144 MHz adds, and release 1.4's layout, the only candidate,
already took more virus power (106.68 mW).

Trial 3 followed design review G7, which read the north edge's 0.21 ns as
skew between the read gates' subtrees. The repair stage was given a rule to
bring every leaf that holds a register on a port path to within 0.05 ns of
its clock's mean. It found none to move::

    eco: clk_link mean 2.041 ns at slow, 210 registers on port paths, 0 of their leaves brought to it

The path report explains why. The budget's reference register is clocked at
2.165 ns with the late derate, the capture register at 1.910 ns with the
early one, and sign-off credits no common path between a port's reference
and its capture. Of the 0.255 ns, 0.206 ns is the 5% derate on a 2.1 ns
clock path and 0.049 ns is skew. The rule was dropped.

Path classes before and after
-----------------------------

Setup slack by class at the slow corner in func, worst endpoint of each, from
the same timing session run on each layout's final netlist and sign-off's
parasitics.

===============================================  =============  =============  ==============
path class                                       release 1.4,   release 1.4,   grade's layout,
                                                 120 MHz        144 MHz        144 MHz
===============================================  =============  =============  ==============
``link_hold`` to the lane output registers       +0.408 ns      -0.059 ns      +0.041 ns
reconstruct loop (``rounded``, ``recon``,        +0.560 ns      -0.830 ns      +0.050 ns
``ahead_gradient_wrap``)
slice clock gate enables                         +0.920 ns      -0.470 ns      +0.100 ns
BIST compare in the collars (``row_fail``)       +0.960 ns      -0.430 ns      above +0.3 ns
rate buffer read to its capture registers        +1.040 ns      -0.300 ns      +0.396 ns
rate buffer write data (``write_data_q``)        +1.130 ns      -0.260 ns      above +0.3 ns
entropy coder (``group_prefix``)                 +1.170 ns      -0.220 ns      above +0.3 ns
BIST controller state                            +1.250 ns      -0.140 ns      +0.100 ns
row buffer read to its capture registers         +1.270 ns      -0.120 ns      +0.380 ns
lane output registers to the ``link_*`` outputs  +1.132 ns      +0.666 ns      +0.396 ns
``pix_*`` to the first registers                 +1.845 ns      +1.081 ns      +1.489 ns
===============================================  =============  =============  ==============

The loop's buffer chain of release 1.4, seven buffers on one net after
``remap10781``, is gone. Synthesis at 6.944 ns builds the compare on *a* and
its select tree for speed, and the layout's repair meets what is left. The
lane outputs lose 0.27 ns against release 1.4 at the same pair. On the worst
path of each, the output register's clock-to-output is 0.10 ns longer
(0.520 against 0.418 ns) and the way from it to the pin 0.16 ns longer
(1.187 against 1.027 ns). That class keeps +0.396 ns.

Other checks of the derivation
------------------------------

====================================  ====================  ===================================
item                                  derived               grade's layout
====================================  ====================  ===================================
hold cells from the clock-tree stage  700 to 900            766 (release 1.4: 794)
row buffers' least lead at slow       0.91 ns needed        0.946 ns (route stage report)
rate buffers' least lead at slow      1.07 ns needed        1.207 ns
macro inputs under 0.1 ns of hold     none                  none, least 0.267 ns at fast
crossing bound                        6.667 ns              passes; paths into the first stages
                                                            1.1 ns at most
virus at 144 MHz                      129.6 mW at most      127.63 mW
static drop at 144 MHz                1.6% at most          0.471% (5.66 mV)
clock skew                            0.25 ns at most       0.226 ns at both grades
====================================  ====================  ===================================

Failures on the way
-------------------

- Release 1.4's layout missed by 0.83 ns at the new pair, as above.
- The grade's layout came out of routing at -0.005 ns on ``clk_link`` in
  the flow's own timing. The routed repair stage closed it to +0.059 ns
  there, and sign-off gives +0.041 ns.
- The first whole sign-off of the grade's layout failed one fault. The
  fault that moved the status group by slice 1's pixel counter 400 um east
  no longer broke the status set's reach, since any two of the three status
  groups cover the cone on this layout. It now moves the west and east
  groups 600 um apart, and the floorplan check fails on the status set
  alone.

What stays open
---------------

The north edge keeps +0.041 ns and the loop +0.050 ns. Both are met, and
neither has a cause left that a change of the layout would remove without
giving margin away (*Floorplan*, section Speed grade timing). The kit's
macro views give no minimum cycle time, so the two-port macro's read port
at 6.667 ns rests on its datasheet's one-cycle access (design review G5).
