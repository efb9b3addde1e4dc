Release 1.4
===========

Release 1.4 is a full layout built again from the RTL. It carries release
1.3.1's H4 bit 11 in the main line's own sources, the new H4 bit 28 for a
frame start after a short vertical blanking, a spare set placed by drive
reach, shorter slice clock chains, and a bench that runs at any pair of
clock periods. The outline, pins, taps and abstract stay release 1.0's.

What changed
------------

* **H4 bit 11 in the main line.** The specification, model, RTL, reset
  check and cases of release 1.3.1 are the sources. The status unit was
  written again without the ECO's kept nets and added CRC term, and its CRC
  step is built from per-bit tap masks, so that each bit is one balanced XOR
  tree (the status CRC path went from -0.76 to +1.41 ns in synthesis).
  ``frame_broken`` and ``broken_q`` are ordinary registers, scanned, in the
  reset check and in the mutants' draw. The rowrules run keeps rowlimit's
  place and plays its script.
* **H4 bit 28** (``runs/lane_tail.rst``). A frame start after a vertical
  blanking under 64 cycles sets a note in each slice, which its next header
  carries. A start after 64 cycles or more leaves the lane frame before whole,
  because a row's last rate-buffer write comes 10 + G cycles after its last
  pair (*Architecture*). The rowrules run sweeps the blanking from 1 to 70
  cycles and was seen failing on release 1.3's RTL.
* **Spare set by drive reach** (``runs/spares_1_4.rst``). Each kind stands
  within its own reach of every cell of the final layout, three XOR-rich
  groups serve the status unit's fan-in cone, and spare flops sit behind the
  header and settings gates. The floorplan check holds each kind to its
  reach on the placed and the final layout, and was seen failing on a group
  and on a CRC cell moved out of reach.
* **Clock chains.** Six buffers follow each slice gate in place of eight.
  The slice chains are the longest branch of ``clk_pix``, so the latency
  fell from 2.71 to 2.42 ns at slow (*Floorplan*, section Clock structure).
* **Bench** (``runs/clock_pair.rst``). ``+link_period_ns`` sets the link
  clock beside ``+period_ns``, and the power cases state their periods and
  compute the frame averages.

Release run
-----------

The release run took a clean checkout of commit 141f55e into an empty build
folder, in a folder beside the locked limits so that the lock check compared
them, and ran ``make finish`` and ``make signoff SIGNOFF_FLAGS=--release``.
That target builds the views, runs the whole sign-off with ``--release``,
the kit's extra DRC rules on the same GDS beside it, the project's own
checks on the final layout (the floorplan check on the final DEF, scan
shift, clock-cell drop, four-state reset check on RTL and netlist, the
views' check), the three power cases and the clock arrival by gate branch.
Every step passed, and the target ended with status 0.

==============================================  ==============
step                                            time
==============================================  ==============
``make finish`` (synthesis to GDS)              4 min 53 s
all of ``make signoff``                         28 min 57 s
kit's extra DRC rules, beside the sign-off      22 min 36 s
==============================================  ==============

The final DEF equals the working build's byte for byte, and the run left
its checkout unchanged: the views, the layout picture and the recorded
figures that it rebuilt equal the committed ones. No figure was recorded by
this run, since ``--release`` refuses ``--record``; the figures below were
recorded by the whole run of 2d7b55b on the same layout. The commits after
141f55e change documents and records only.

Its sign-off::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  crossings    10 of 10 items passed, 92 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  grid         7 of 7 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 158 s
    PASS  electrical   28 of 28 items passed, 159 s
    PASS  corners      15 of 15 items passed, 159 s
    PASS  slack        45 of 45 items passed, 160 s
    PASS  clocks       24 of 24 items passed, 302 s
    PASS  constrained  26 of 26 items passed, 302 s
    PASS  exceptions   3 of 3 items passed, 302 s
    PASS  sdc          33 of 33 items passed, 303 s
    PASS  power        4 of 4 items passed, 361 s
    PASS  macros       11 of 11 items passed, 396 s
    PASS  routing      6 of 6 items passed, 458 s
    PASS  rtl          7 of 7 items passed, 463 s
    PASS  ir           2 of 2 items passed, 543 s
    PASS  gatesim      24 of 24 items passed, 548 s
    PASS  drc          3 of 3 items passed, 699 s
    PASS  mutants      2 of 2 items passed, 704 s
    PASS  lvs          11 of 11 items passed, 736 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 116 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels

The project's checks and power cases::

    check_floorplan: passed
    scan_shift: PASS
    PASS  VDD: worst clock cell g_slice_3_u_slice_u_rate_buffer_u_memory_u_macro_B_clock_root drops 4.20 mV (0.350%), limit 14.4 mV (1.2%)
    PASS  VSS: worst clock cell clkbuf_leaf_75_clk_pix_register_root_0_net drops 4.54 mV (0.378%), limit 14.4 mV (1.2%)
    reset_xcheck: PASS
    reset_xcheck: PASS
    power_cases: PASS  virus: 106.68 mW at clk_pix 8.333 ns, clk_link 8.000 ns, target at most 108.0 mW
    power_cases: PASS  workload: 73.23 mW at clk_pix 8.333 ns, clk_link 8.000 ns, target at most 78.96 mW
    power_cases: PASS  idle: 7.22 mW at clk_pix 8.333 ns, clk_link 8.000 ns, target at most 12.33 mW
    clock branches: clk_pix: 6364 registers from 2.340 to 2.540 ns at slow, a spread of 0.199 ns
    clock branches: clk_link: 1345 registers from 2.041 to 2.253 ns at slow, a spread of 0.212 ns
    PASS  drc          3 of 3 items passed, 1354 s   (extra rules: ran 862 KLayout rules, 0 markers)

Runs on the way
---------------

=========  ====================================  ==========================================
commit     run                                   result
=========  ====================================  ==========================================
1a12452    layout of the folded RTL, old spares  routed setup +0.221 ns, ``clk_pix``
                                                 registers 2.54 to 2.77 ns
260afb5    layout with spares by reach           ``clk_pix`` registers 2.67 to 2.98 ns at
                                                 slow, 12 chain and leaf buffers added
b600092    six chain buffers, whole sign-off     latency 2.45 ns, skew 0.233 ns; bench
                                                 failed, the RTL had no bit 28 yet
15eca1e    bit 28 in the RTL, whole sign-off     electrical failed (design review N8)
ccc8369    status cone and pin strips            floorplan check failed on a repair buffer
2d7b55b    40 um reach margin, whole sign-off    every check but two faults passed;
           with ``--record``                     figures recorded
=========  ====================================  ==========================================

The spare set by reach moved the ``clk_pix`` tree: its registers ended
0.2 ns later, and the clock latency reached 2.85 ns. A trial in a copy of the
build showed that the tree builder pads every branch to the slice chains::

    eight chain buffers   CTS-0901  Latency 2466.9 - 2558.3 ps
    six chain buffers     CTS-0901  Latency 2180.3 - 2279.2 ps

With six, the routed registers came to 2.30 to 2.59 ns and the least hold
slack into a row buffer stayed 0.255 ns at fast. A second trial that gave the
tree builder a clock wire capacitance 1.6 times the platform's, to match
the routed length, built the same tree and was dropped.

The sign-off of 15eca1e failed only its transition limit::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer3019/A 1.225 ns (at most 1), rebuffer3004/A 1.129 ns (at most 1)

Both pins are far loads of BIST command nets from ``u_mbist`` to the
collars, 2,340 um of wire on an inv_4. The flow's repair judged the slew at
the driver (0.57 ns), and sign-off at the load. Placement now buffers every
wire over 1,000 um. The next layout's floorplan check then failed on one
such buffer at the west edge::

    FAIL  every cell within 321 um (x plus y) of a spare xor2, its reach by drive: farthest 328 um, rebuffer7545

and the reach groups were placed 40 um inside each reach in place of 20.
On 2d7b55b the two spare faults no longer made the check fail, because the
east and west status groups cover each other. The faults now move the third
status group and a CRC cell to the south-west corner, and both fail the
check (``signoff run --only faults``: 11 of 11 items passed).

Figures
-------

=============================================  ===================  ===================
figure                                         1.3.2                1.4
=============================================  ===================  ===================
synthesized cells                              36,103               35,988
spare cells and ties                           560 and 140          1,244 and 332
setup slack, worst mode and corner             +0.141 ns            +0.408 ns
hold slack                                     +0.074 ns            +0.100 ns
virus / workload / idle power                  106.10 / 72.53 /     106.68 / 73.23 /
                                               7.03 mW              7.22 mW
frame average, 96 / 30 fps                     66.8 / 25.7 mW       67.45 / 26.04 mW
static IR drop, worst rail                     0.45% (5.34 mV)      0.38% (4.58 mV)
clock-cell drop, VDD / VSS                     4.28 / 5.34 mV       4.20 / 4.54 mV
clock latency at slow, clk_pix / clk_link      2.71 / 1.96 ns       2.42 / 2.09 ns
clock skew                                     0.223 ns             0.212 ns
clock network power                            14.25 mW (1.3)       14.95 mW
timing models, ports, slow / fast              0.23% / 0.47%        0.15% / 0.33%
mutants, all and control, bench alone          93.3% and 85%        93.3% and 85%
coverage, lines and branches                   98.0% and 97.2%      98.1% and 97.2%
=============================================  ===================  ===================

The 1.4 figures come from the whole sign-off of 2d7b55b's layout with
``--record``, its extra DRC rules (862 rules, 0 markers), project checks and
power cases, all at ``clk_pix`` 8.333 ns and ``clk_link`` 8.0 ns. Setup is
set by the ``link_hold`` input into slice 3's ``link_data``, which fans out
to the four slices' link sides across the north edge; release 1.3 had
+0.393 ns there. The clock network costs 0.7 mW more than in release 1.3,
for the 24 more spare flops and the deeper status branches.

Bench against release 1.3
-------------------------

Every change to ``tb/`` and ``tests/cases/`` since release 1.3 (eb79bf8),
run by run:

==============  ==========================================================
run             change
==============  ==========================================================
every run       ``tb/rawc_tb.sv`` takes ``+link_period_ns`` (default 8.0 ns)
                and scales the link clock's phase and both drive delays
                with their periods; a period outside 1 to 1,000 ns fails
                the run in place of falling back to the default; edges of
                ``clk_link`` are placed at their own multiple of the half
                period. At the default pair every run prints what it printed
                before (``runs/clock_pair.rst``). ``tb/README.rst``
                describes the plusargs.
workload        prints its period and pixel rate before its figures
resets          one header of each lane carries H4 bit 11 (a row cut by a
                reset broke the row rules), with its CRC: 4 words a lane
rowlimit        taken out of the bench; rowrules plays its script
rowrules        new in place of rowlimit: the row-rules cases of release
                1.3.1, then the blanking sweep (1 to 70 cycles after flat
                and noise rows), lanes disabled at a short start, and
                ``pix_frame`` high after a pixel reset
others          unchanged
==============  ==========================================================

``design.json`` names rowrules in place of rowlimit; the bench still holds
twelve runs.
