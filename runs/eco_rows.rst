ECO of release 1.1
==================

Release 1.1 adds the rows of the last frame to H4 (*Interface*, section Rows
of the last frame) as an ECO on the final database of release 1.0, by the
stage that *Floorplan*, section Functional ECO, describes. The figures below
come from ``make eco-signoff SIGNOFF_FLAGS=--record`` on commit 18dfe1f
(ECO stage, whole sign-off of ``signoff/rawc-rows.toml`` with ``--record``,
then the project's own checks), which ended in
``SIGNOFF PASS rawc-rows: 32 passed; not applicable: levels, record``.

Size of the change
------------------

The patched RTL synthesized to 37,036 cells and 7,508 registers, against
36,857 and 7,470 for release 1.0 with the same script. The cone search
compared the two netlists on 3,072 patterns and found 38 new registers
(the row count in ``u_config`` and ``u_status.rows_q``) and 80 changed ones
(``u_status.crc_q[31:0]`` and bits 27:16 of each slice's header word). Their
new cones hold 698 cells and reach 351 nets of the frozen layout, 226 of
them reused inner nets. The old cones of the changed registers held 988
cells in the release 1.0 synthesis.

=============================  ========  ========  =============================
figure (sign-off)              bound     measured  note
=============================  ========  ========  =============================
cells added                    1,548     1,378     736 cone cells and registers,
                                                   38 ties, 604 repair cells
cells removed                  988       634       swept old cones
cells resized                  0         0
cells moved                    0         0
nets rerouted                  3,474     3,172     1,378 new, 424 with other pins,
                                                   634 removed, 741 neighbours
=============================  ========  ========  =============================

The 741 neighbours are nets whose pins did not change but whose wires the
router moved to make room. The ECO stage rebuilds its result byte for byte:
a second run from the same inputs wrote the same DEF at every saved step.

Before and after
----------------

===========================================  ================  ===============
figure (whole sign-off)                      release 1.0       release 1.1
===========================================  ================  ===============
setup slack, worst mode and corner           +0.231 ns         +0.228 ns
hold slack, worst mode and corner            +0.107 ns         +0.074 ns
clk_pix / clk_link latency, slow             2.17 / 1.72 ns    2.17 / 1.72 ns
clock skew, worst clock                      0.234 ns          0.284 ns
placed cells                                 47,721            48,465
standard-cell area                           835,161 um2       842,903 um2
virus power, typical corner                  114.81 mW         115.29 mW
clock cell power                             15.66 mW          15.89 mW
static IR drop, worst rail                   0.499% (5.99 mV)  0.501% (6.01 mV)
clock-cell drop, VDD / VSS                   4.59 / 4.92 mV    4.61 / 4.94 mV
DRC (main rules), LVS, antennas, routing     clean             clean
RTL coverage, lines and branches             97.97 / 97.31%    98.02 / 97.38%
mutants caught, all and control              96.7 / 90%        96.7 / 95%
===========================================  ================  ===============

The worst setup slack moved by 3 ps. In the stage's own timing the
``clk_pix`` paths, the new ones into ``u_status.crc_q`` included, met at
+0.46 ns. The lower hold slack and the larger skew were not traced to their
paths in this run. The new registers on the ``clk_pix`` root's leaves and
the hold buffers of the new logic are the changes near them.

Time
----

The ECO stage (cone search, netlist edit, placement, clock, repairs,
routing, fill and views) took 297 s with 8 layout threads, and the GDS merge
and picture about 40 s more. ``make finish`` builds release 1.0 from RTL to
GDS in 274 to 315 s, so the ECO is no quicker than a rebuild here. What it
buys is the frozen layout: every cell of release 1.0 keeps its place, its
size and, for all but 741 nets, its wires, which a new run of the flow
would not keep.

What failed on the way
----------------------

The stage was written over about a dozen trial runs, each in a few minutes.
Their failures, in order:

* Comparing the registers' cones by structure marked 5,699 registers as
  changed, because the synthesis of the patched RTL restructured logic far
  from the change. Registers are now compared by simulation.
* Reusing nets by their names in the release 1.0 synthesis gave an ECO
  netlist whose 80 changed registers failed equivalence, because the
  layout's repairs had moved some names onto other functions. The reused
  nets are now matched against the layout's own netlist.
* The memories' bus pins were read as drivers, which made every rate
  buffer register look changed when the layout's netlist was simulated. The
  Liberty bus directions are now read.
* Without repair before routing, the new CRC logic missed setup by 4.0 ns,
  and the routed repair resized 11 frozen cells and moved 27. The frozen
  cells are now held, and the new logic is repaired on placement estimates
  with a 0.9 ns margin, since routes came out that much slower in the
  crowded middle band.
* Three other forms of the RTL change were tried to keep the rows out of
  the CRC's one-cycle loop: the rows as slice terms of H5 (1,391 cone cells,
  9,368 routing violations left), a registered rows term (1,022 cells, 8,293
  violations) and the term added after the shared CRC (782 cells, -1.16 ns).
  Synthesis restructured each, so none reused the old logic. The simple form,
  rows in the shared H4 word, gave the smallest cone.
* With even random values only, a nearly constant net of the layout matched
  a new one by chance, and 12 ``row_count`` registers failed equivalence.
  The patterns now include words of mostly ones and mostly zeros, and nearly
  constant nets are never reused.
* The first bound on nets rerouted (2,486) left out the outputs of the swept
  cells, which the figure counts, and a run measured 3,172. The bound now
  adds the 988 nets of the old cones. Setting the global router's layer
  adjustments to 0 cut its overflow in the ECO session from 2,522 to 349.
* The bench found that a frame of three cycles or fewer showed its own
  count in its own header (``runs/rows_field.rst``, design review F7).

Sign-off excerpt
----------------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  slack        45 of 45 items passed, 322 s
    PASS  frozen       7 of 7 items passed, 417 s
    PASS  gatesim      22 of 22 items passed, 695 s
    PASS  power        4 of 4 items passed, 699 s
    PASS  ir           2 of 2 items passed, 1062 s
    PASS  mutants      2 of 2 items passed, 1079 s
    PASS  rtl          7 of 7 items passed, 1130 s
    PASS  lvs          11 of 11 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 1494 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 75 s
    SIGNOFF PASS rawc-rows: 32 passed; not applicable: levels, record

    scan_shift: traced 8 chains through 7470 of 7470 scan flops
    scan_shift: PASS
    PASS  VDD: worst clock cell ... drops 4.61 mV (0.384%), limit 14.4 mV (1.2%)
    PASS  VSS: worst clock cell ... drops 4.94 mV (0.412%), limit 14.4 mV (1.2%)
    reset_xcheck: PASS (RTL and synthesized netlist, 353 registers)

The rtl check proves every point but 32 (``u_status.crc_q``), which rest on
its 20,000 random cycles, as its note says. The 38 new registers are not
scanned, and the scan shift counts the 7,470 flops of release 1.0's chains.

Hand-off views
--------------

``make handoff`` builds the views of both releases. The abstract of release
1.1 equals release 1.0's in size, pins and obstructions (the views' check)
and byte for byte. Of the 376 timing arcs of each model, 204 at slow and 191
at fast moved by more than 0.5 ps. The largest moves are the minimum period
of ``clk_pix`` (0.49 ns at slow, from the new CRC paths), the clock-to-output
of ``scan_out[2]`` (0.28 ns, not traced to its cause) and the hold of ``pix_line`` and ``pix_valid`` (36 ps at fast,
which now also feed the row count). The timing models stay within 1% of
the block's own port timing (0.38% slow, 0.70% fast).
