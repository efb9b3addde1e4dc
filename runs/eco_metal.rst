Metal-only ECO rehearsal
========================

This record holds the stage's first trials, on a layout of the spares
before release 1.3. The rehearsal on release 1.3's own database, with the
same trial change, and the fault that it found in the cone search (design
review S8) are in ``runs/release_1_3.rst``, section Metal-only ECO
rehearsal.

The metal-only ECO stage (*Floorplan*, section Metal-only ECO) was
rehearsed with a trial change in a scratch checkout of commit f74e25a
merged with 6c1f106, which adds the spare cells. The start was a final
database built with the flow scripts of 6c1f106 (560 spares and 140 ties in
14 groups), with the synthesized netlist that it was built from. The trial
patch was not committed and serves no release, so its layout was not signed
off.

The trial adds one register and one condition to a status bit. A new
register ``u_status.refused_late`` holds ``frame_refused`` for one cycle, and
the overflow flag of slice 0 is also set when it is high::

    overflow_flag <= (overflow_flag && !carried) || overflow[s] || (s == 0 && refused_late);

The runs took 4 layout threads and 4 equivalence threads::

    make eco-metal ECO=trial ECO_START=.../spares_start/final ECO_START_SYNTH=.../spares_start/synth/rawc.v
    make eco-metal-equivalence ECO=trial ... EQ_THREADS=4
    make eco-metal-fault ECO=trial ...

Mapping and spares
------------------

The cone search found one new register and one changed one
(``u_status.g_slice[0].overflow_flag``), with 4 cone cells (an and2, a
nand2, a nor2 and an a21oi) that reach 7 nets of the layout, 3 of them
reused inner nets. The and2 is no spare kind, and the mapping made it a
nand2 and an inverter, so the change took 5 spare gates and a spare flop in
one mapping::

    eco metal: 560 free spares, 0 in use: a21oi 42 buf 56 inv 84 mux2 28 nand2 70 nor2 70 o21ai 42 sdfrbpq 112 xnor2 28 xor2 28
    eco metal: mapping 1: sg13g2_a21oi_1 1 sg13g2_inv_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 1
    eco metal: 560 of the 560 spares of the spare set are free

==============================  ================  ==========================  ==========  ========
spare                           master            role                        place (um)  distance
==============================  ================  ==========================  ==========  ========
spare_shared_middle_a21oi_2     sg13g2_a21oi_1    the flag's new ``D``        1140, 818   45.6 um
spare_shared_middle_nand2_0     sg13g2_nand2_1    the flag held               1166, 815   81.9 um
spare_shared_middle_nor2_0      sg13g2_nor2_1     overflow or late refusal    1177, 815   97.5 um
spare_shared_middle_sdfrbpq_2   sg13g2_sdfrbpq_1  ``refused_late``            1178, 822   130.7 um
spare_s2_rate_nand2_0           sg13g2_nand2_1    ``refused_late``'s ``D``    1454, 815   154.7 um
spare_s2_rate_inv_0             sg13g2_inv_2      ``refused_late``'s ``D``    1425, 815   112.9 um
==============================  ================  ==========================  ==========  ========

The distance is that of each spare from its cell's estimated place, counted
as x plus y. The two cells of the new register's ``D`` came from
``s2_rate``, about 280 um east of the register, because their estimate lies
between the register of ``frame_refused`` and the driver of a reused net
(``_00999_``) at (1731, 465) um in the south band. The spare flop was
already on a leaf of the ``clk_pix`` root tree
(``clknet_leaf_73_clk_pix_register_root_0_net``), the root of the frozen
register that shares its clock in the patched netlist, so it kept its clock
and its place on its scan chain.

Nets rerouted
-------------

The stage touched and routed again 19 nets:

================================  =====  ================================================
nets                              count  why
================================  =====  ================================================
new nets of the mapped cells      5      ``eco_trial_net_0``, ``_3``, ``_9``, ``_10``, ``_11``
the spare flop's ``Q``            1      its scan net, which now also feeds the nor2
boundary nets                     6      new loads on ``frame_refused``, the overflow
                                         flag and slice 0's overflow, and 3 reused nets
the flag's old ``D``              1      its driver is left without a load
spare tie nets                    6      4 in ``shared_middle`` and 2 in ``s2_rate`` lost
                                         their pins
================================  =====  ================================================

The old ``D`` net keeps its driver and has nothing left to route, which the
antenna check notes as a net without wires.

Before and after
----------------

===============================  ==================  ==================
figure (the stage's extraction)  start               after the ECO
===============================  ==================  ==================
setup, ``clk_pix``, func         +0.511 ns           +0.498 ns
setup, ``clk_link``, func        +0.382 ns           +0.382 ns
hold, worst mode and corner      +0.106 ns           +0.106 ns
cells, fill included             116,664             116,664, unchanged
cell area, fill left out         849,224 um2         849,224 um2
route violations (whole block)   \-                  0
antenna violations               \-                  0
base layers against the start    \-                  5 of 5 equal
equivalence with patched RTL     fails               passes
===============================  ==================  ==================

The stage's own lines::

    eco metal: 6 spares taken, 19 nets touched
    eco metal: 19 nets routed again, 0 route violations, 0 antenna violations
    eco metal: 0 route violations in the whole block
    eco metal: cell list unchanged, 116664 cells with their names, masters, locations and orientations, in 29 s
    PASS  Activ 1/0: XOR empty, in 23 s
    PASS  GatPoly 5/0: XOR empty, in 16 s
    PASS  Cont 6/0: XOR empty, in 20 s
    PASS  pSD 14/0: XOR empty, in 6 s
    PASS  NWell 31/0: XOR empty, in 4 s
    base layers: PASS, 5 of 5 layers equal
    equivalence: the metal-only ECO trial passed in 17 s

The equivalence check of the start's netlist against the same patched RTL
failed at a rate-buffer data pin, so the check tells the change apart from
the start.

Time
----

==============================================  =========
step                                            time
==============================================  =========
patched copy and synthesis                      about 15 s
cone search and spare mapping                   about 15 s
layout stage (4 threads)                        33 s
GDS merge                                       14 s
base-layer check (4 threads)                    74 s
all of ``make eco-metal``                       2 min 34 s
equivalence                                     17 s
==============================================  =========

Faults of the checks
--------------------

``make eco-metal-fault`` moved the first spare that the ECO took
(``spare_shared_middle_a21oi_2``) by one site of 0.48 um in a copy of the
final DEF, merged that copy to GDS and ran the base-layer check on it::

    FAIL  Activ 1/0: 4 shapes differ, in 18 s
    FAIL  GatPoly 5/0: 8 shapes differ, in 13 s
    FAIL  Cont 6/0: 34 shapes differ, in 19 s
    FAIL  pSD 14/0: 1 shapes differ, in 5 s
    PASS  NWell 31/0: XOR empty, in 4 s
    base layers: FAIL, 1 of 5 layers equal
    base-layer fault: caught, the check failed on the moved cell

The check also exited with 1 on a copy of the ECO's GDS without Cont
(``Cont 6/0 is missing from``), on a GDS that does not exist and on one cut
off at 20 MB of its 65 MB (``the check could not run``).

The refusal was tried on a copy of the start's netlist in which every spare
nand2, nor2, a21oi, o21ai and mux2 but one nand2 was renamed, so that they
counted as used::

    eco metal: 309 free spares, 0 in use: buf 56 inv 84 nand2 1 sdfrbpq 112 xnor2 28 xor2 28
    eco metal: mapping 1: sg13g2_inv_2 6 sg13g2_nand2_1 5
    eco metal: the change needs more spares than the layout has free: 5 sg13g2_nand2_1 (nand2), 1 free

What failed on the way
----------------------

The stage was first written against a scratch copy of release 1.2 with 200
spares of its own (10 groups), on which the same trial and a trial without
the new register passed in the same way.

* The synthesis refused to map with a NAND2 and a NOR2 alone, since it
  needs an inverter and a buffer before it maps anything, and it refused a
  constant without a tie cell. The stage now always offers one of each, with
  the tie cells, and refuses the change if one of them is used where no spare
  of it is free.
* With the trial's new register, the stage took the register's ``Q`` for a
  cone output and stopped (``target net u_status.refused_late has no driver
  in the cones``). A new register's outputs are now inputs of the cones.
* The base-layer check flattened each layer whole on one thread, which took
  4 min 40 s on release 1.2. It now XORs in tiles of 200 um on 4 threads, in
  about a minute.
* The first mapping table counted no spare flop for a new register.

Spare flops on their own branch
-------------------------------

A review of the stage found that a spare flop was chosen by distance alone
and then clocked again from a leaf of the new register's root. A
``clk_pix`` spare near the north band could thus be moved onto
``clk_link``, which leaves a ``clk_link`` register in a ``clk_pix`` scan
chain. The stage also had no reach limit, only counted route and antenna
violations, and never checked the chains of its result. The base-layer
check took its layers from the order of the layer map, which lists
nBuLayCut and isoNWell after the metals.

The stage now takes a spare flop only from the new register's own branch
(its clock gate, or its root when the register is on the ungated root) and
never moves a spare's ``CLK``. It refuses a spare more than the spare
reach of 500 um from its place, and it fails on any route or antenna
violation. ``make eco-metal`` then follows the chains of the final DEF with
the chain checks of the floorplan check. The base-layer check compares a
pinned list of 33 front-end layers and fails on a name that the layer map
does not define.

The trial was run again with the same patch on the final layout of the
spare cells (116,461 cells, 560 spares) and the synthesized netlist that it
was built from. The new synthesis gave 6 cone cells (an o21ai more than
before), and the new register took a spare flop of its own branch::

    eco metal: mapping 1: sg13g2_a21oi_1 1 sg13g2_inv_2 1 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_o21ai_1 1
    spare_shared_middle_sdfrbpq_0        sg13g2_sdfrbpq_1   u_status.refused_late$_SDFF_PP0_   1142.64    822.15    127.3
    eco metal: 7 spares taken, 24 nets touched
    eco metal: 24 nets routed again, 0 route violations, 0 antenna violations
    scan chains: 27 checks passed on the ECO's layout
    base layers: PASS, 5 of 5 layers equal
    equivalence: the metal-only ECO trial passed in 15 s

``reports/eco_metal_clock.txt`` gives the flop on ``clk_pix`` at
``clknet_leaf_29_clk_pix_register_root_0_net``, the leaf that clocked it in
the start. The farthest spare was 130.6 um from its place.

==================================  ===================  ===================
figure                              before the fix       after the fix
==================================  ===================  ===================
choice of a spare flop              nearest of any       nearest on the
                                    clock, then          register's branch,
                                    clocked again        ``CLK`` kept
reach limit                         none                 500 um per spare
route or antenna violation          counted              stops the stage
scan chains of the result           not checked          one clock per chain,
                                                         ends and lengths
base layers compared                12 before Metal1     33 pinned
setup, ``clk_pix``, func            \-                   +0.548 to +0.543 ns
setup, ``clk_link``, func           \-                   +0.479 ns, unchanged
hold, worst mode and corner         \-                   +0.103 ns, unchanged
all of ``make eco-metal``           2 min 34 s           2 min 27 s
==================================  ===================  ===================

Each new check was seen to fail once:

* A copy of the start's DEF in which ``spare_shared_middle_sdfrbpq_0`` was
  moved from its ``clk_pix`` leaf to a ``clk_link`` leaf failed the chain
  check, which passed on the unchanged DEF::

      FAIL  chain 2: one clock (clk_link, clk_pix)
      FAIL  clk_link: 3 chains of 672 to 1055 flops, within 36.3% of each other (5% allowed)
      check_floorplan: FAILED, 2 checks

* With the 16 spare flops of ``shared_south`` and ``shared_middle`` struck
  from the free list, the only ones on the ``clk_pix`` root, the stage
  refused the new register although 96 flops of other branches were free::

      eco metal: no free spare flop on clk_pix for u_status.refused_late$_SDFF_PP0_

* With every free a21oi but those of ``link_3`` struck, the stage refused
  the far one::

      eco metal: spare spare_link_3_a21oi_0 for eco_trial_3 is 1338.3 um from its place, beyond the reach of 500 um

* The base-layer check refused a list with a layer name that the layer map
  does not define (``sg13g2.lyp does not define NoSuchLayer``).

The reach to a spare flop of a register's own branch was measured on the
same layout (*Floorplan*, section Spare cells). It is 610 to 830 um at most
behind the slice gates, 718 um on ``clk_link`` and 1,323 um on the
``clk_pix`` root, where the 16 spare flops stand in the two shared groups.
A new register far out on the ``clk_pix`` root is therefore refused by the
reach limit and needs a functional ECO, and so does every register behind
the 47 clock gates that have no spare flop (2,916 registers).

What was not checked
--------------------

* No sign-off ran on the trial's layout, so there is no sign-off timing,
  KLayout DRC or LVS of it. The router's own check and the antenna check are
  the only rule checks, and the slack is the stage's extraction.
* The trial patch changes the RTL alone, without the model and bench, so
  the bench was not run on it.
* No sign-off configuration for a metal-only ECO exists yet. Its [frozen]
  table would keep ``base_layers`` as well as the placement.
* No route or antenna violation arose, so the stop on them was not seen to
  fire.
* The functional ECO stage still clocks every new register from the
  ``clk_pix`` root tree (*Floorplan*, section Functional ECO). It was not
  changed and no run covers a register of another branch there.
* ``make eco-metal-fault`` was not run again after the base-layer list
  changed.
