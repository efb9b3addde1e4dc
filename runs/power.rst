Power recovery, release 1.2
===========================

Release 1.2 takes the block's power down with release 1.1's function, bench
and sign-off unchanged. This record gives release 1.1's figures, where the
power went, each change with its figures before and after, the final figures
and what failed on the way.

Method
------

The virus case is the sign-off's ``power`` check (``power_mw``). The
workload and idle cases are measured by ``make power-cases``
(``scripts/power_cases``, *Verification*, section Power cases), which runs
the same method on all three: the bench simulated on the final netlist, the
activity of every net, and a power report with the sign-off's extracted
typical-corner parasitics and the typical Liberty. The rate-buffer accesses
that the sign-off configuration adds at the virus (4.79 mW per rate buffer)
are added to the virus case alone. The idle case is the script's own bench
(``tests/power/idle_tb.sv``): both resets released, one frame of two rows,
then 10 us from 15 us on, in which both clocks run, ``link_hold`` is low, no
lane word moves and the script checks that every clock gate's output stays
still.

The script's virus figure equals the sign-off's within 0.01% on both
releases: 115.2922 against 115.2930 mW on release 1.1, and 104.9383
against 104.9392 mW on release 1.2. It fails on a missing
activity file, on more than 0.1% of pins without activity, on a line that it
cannot parse and on a case over its bound, and the sign-off's fault check
shows the first two failing (faults ``missing_power_activity`` and
``unannotated_power_pins``).

Release 1.1 was measured on its own final database, built from the commit of
its tag (065fc3d) in a build folder of its own, with ``make finish`` and
``make eco-layout``, and sign-off's parasitics and power of that database.

Release 1.1
-----------

All figures in mW at the typical corner.

========  ======  =====  ==========  =============  =====
case      total   clock  sequential  combinational  macro
========  ======  =====  ==========  =============  =====
virus     115.29  15.89  45.44       10.51          43.45
workload  83.12   15.47  41.15       8.16           18.33
idle      24.67   8.34   16.32       0.005          0.004
========  ======  =====  ==========  =============  =====

Leakage is 0.014 mW in each case. The virus macro figure holds the 19.16 mW
that the configuration adds.

Where the power went
--------------------

The virus and idle runs of release 1.1, and a sign-off power run of a build
of its function from the RTL (114.85 mW), gave these facts:

* Each slice's BIST collar, 249 flops on an ungated branch in every mode,
  took 1.33 to 1.36 mW at the virus (5.39 mW for four, 4.7%) and 1.30 mW in
  idle (5.19 mW, 21% of idle), with its data still.
* In idle the root trees of ``clk_pix`` and ``clk_link`` took 5.11 and
  3.22 mW, the link sides of the four slices 6.44 mW, the collars 3.54 mW on
  ``clk_pix`` alone, the configuration unit 1.22 mW, the status unit
  1.11 mW, the rate buffers' write sides 1.28 mW and the BIST controller
  0.29 mW. Everything behind the four slice gates took 0.01 mW.
* At the virus, 1,781 flops that are clocked in at least 90% of the cycles
  and have a load enable changed their output in under 5% of the edges
  (8.90 mW). In the RTL build the largest groups were the collars' read
  captures (640 flops, 3.4 mW), the status unit's header words, CRC and
  frame count (0.8 mW), the configuration's shadow and in-force registers
  (0.7 mW), the rate buffers' four-entry skid buffers (512 flops, 2.4 mW,
  each entry loading one cycle in eight) and the row buffers' read-data
  captures (372 flops, 1.7 mW, each loading in every cycle but read only
  after its own macro was read).
* Above each slice gate stand three or four clock cells (0.10 to 0.13 mW),
  and below each about 1.9 mW at the virus and 0.002 mW in idle. The hold
  cells at the row buffers' third tier (design review K1) number 10 to 18 a
  slice and are no lever.
* Leakage is 0.014 mW and is no lever.

The clock gates of ``Architecture``, section Clock gating, follow from these
facts. Register-level gates were written in the RTL behind
``rawc_clock_gate``, because synthesis would have inferred gates without the
test enable that the architecture asks for.

Changes
-------

Each step is a layout of the main line from the RTL. The virus figure is the
sign-off's ``power_mw``; workload and idle come from ``make power-cases``
where the script was already in the project.

=============================================  ========  ======  ========  =====
step (commit of the layout)                    virus     clock   workload  idle
=============================================  ========  ======  ========  =====
release 1.1, ECO on release 1.0 (065fc3d)      115.29    15.89   83.12     24.67
release 1.1's function from the RTL (5915f46)  114.85    15.42   not run   not run
gates of the collars, engines, rate-buffer     108.61    15.78   not run   not run
sides, settings, header and controller
(working tree ahead of 114ecc9)
skid-entry and capture gates (114ecc9)         104.25    13.97   not run   not run
registers in their generate blocks (3281a8d)   104.61    13.94   71.15     6.38
port buffers kept at their pins (17ff932)      104.68    13.94   71.25     6.39
enable registers, test_mode tree, eighth       104.94    14.56   71.56     6.47
chain buffer, setup margin (76ed0f8)
=============================================  ========  ======  ========  =====

The first gates took the sequential power from 45.34 to 38.66 mW, but the
clock network rose from 15.42 to 15.78 mW. With gates at several depths the
tree builder kept to buffers instead of inverter pairs (CTS-0934 in the
clock tree log): 752 sg13g2_buf_4 and 446 sg13g2_buf_8 against 692
sg13g2_inv_4, 192 sg13g2_inv_8 and 221 sg13g2_buf_4 before. The skid and
capture gates then took 2.4 mW of flop power and 1.8 mW of clock network
away. The later steps change no gate: their differences are the layout's.

Final figures
-------------

The release 1.2 layout (76ed0f8, the views and records committed after
it), all figures in mW at the typical corner:

========  ======  =====  ==========  =============  =====  ============
case      total   clock  sequential  combinational  macro  against 1.1
========  ======  =====  ==========  =============  =====  ============
virus     104.94  14.56  36.49       10.47          43.42  -9.0%
workload  71.56   13.70  31.49       8.06           18.32  -13.9%
idle      6.47    3.37   3.10        0.004          0.004  -73.8%
========  ======  =====  ==========  =============  =====  ============

Each target of *Floorplan*, section Power targets, is met: the virus at
104.94 mW against at most 108.0, the workload at 71.56 mW against at most
78.96 (5% below 83.12), and idle at 6.47 mW against at most 12.33 (half of
24.67).

The 51 enable registers (design review P2) run on their gates' input clocks,
so they are clocked whether their gate is open or closed. Summed over their
instances in the power cases of the release run, they take 0.285 mW at the
virus, 0.266 mW in the workload and 0.120 mW in idle, which is 1.9% of the
idle figure. Their clock pins' share of the clock wires' switching is in the
clock figure, with the tree's buffers.

By unit, the four slices summed (mW, release 1.1 and then 1.2):

=================================  ==============  ==============  ============
unit                               virus           workload        idle
=================================  ==============  ==============  ============
rate-buffer wrapper (virus with    29.53 / 29.27   6.07 / 5.67     1.28 / 0.02
the 19.16 mW added)
row-buffer wrappers                23.69 / 22.93   20.55 / 19.77   0.00 / 0.00
predictor                          13.35 / 13.26   11.29 / 11.17   0.00 / 0.00
packer                             9.06 / 9.23     7.83 / 7.93     0.00 / 0.00
link side                          8.01 / 5.08     7.30 / 4.02     6.44 / 0.04
rate control                       4.88 / 4.80     4.60 / 4.57     0.00 / 0.00
BIST collar, pixel side            3.67 / 0.22     3.65 / 0.17     3.54 / 0.02
pixel input                        2.68 / 2.87     2.04 / 2.15     1.40 / 1.40
entropy coder                      0.83 / 0.80     0.76 / 0.73     0.00 / 0.00
configuration                      1.51 / 0.79     1.35 / 0.59     1.22 / 0.43
status                             0.94 / 0.12     1.01 / 0.12     1.11 / 0.11
synchronizers                      0.92 / 0.91     0.89 / 0.88     1.01 / 1.02
BIST controller                    0.29 / 0.04     0.29 / 0.03     0.29 / 0.01
clock tree, ``clk_pix`` root       5.11 / 2.22     5.11 / 2.22     5.11 / 2.22
clock tree, ``clk_link`` root      3.22 / 1.10     3.22 / 1.10     3.22 / 1.10
clock tree below the slice gates   7.56 / 8.44     7.14 / 7.97     0.01 / 0.01
clock tree below the unit gates    0.00 / 2.80     0.00 / 2.40     0.00 / 0.03
=================================  ==============  ==============  ============

The link side counts every register on ``clk_link`` of a slice, the
collar's port B engine among them. The script's own tables (``power.txt``
of each case under ``build/power/``) give every slice and every gate's
branch, with the clock cells above each gate.

From the workload and idle figures, a 4096 x 2160 frame of 2,160 rows of
528 cycles takes 9.504 ms, and the rest of the frame period is idle:

==============  =============  ============  ============
sensor mode     active share   release 1.1   release 1.2
==============  =============  ============  ============
96 fps          91.24%         78.00 mW      65.86 mW
30 fps          28.51%         41.33 mW      25.03 mW
==============  =============  ============  ============

The workload run's rows carry 66 cycles of blanking, not the 16 of the
least, so these averages rest on a workload slightly lighter than a full
frame at the least blanking.

Timing, clocks and drop
-----------------------

Sign-off figures of release 1.1's release run and of the release 1.2
layout; the clock-cell drop comes from the project's script on each run's IR
results.

==================================  ===============  ===============
figure                              release 1.1      release 1.2
==================================  ===============  ===============
setup slack, every mode, slow       +0.228 ns        +0.313 ns
hold slack, every mode and corner   +0.074 ns        +0.099 ns
clock skew, worst clock             0.284 ns         0.246 ns
port register skew                  not recorded     0.165 ns
``clk_pix`` mean latency, slow      2.17 ns          2.57 ns
``clk_link`` mean latency, slow     1.72 ns          1.98 ns
static IR drop, worst rail          0.50% (6.01 mV)  0.39% (4.66 mV)
clock-cell drop, VDD / VSS          4.61 / 4.94 mV   4.06 / 4.48 mV
clock network power at the virus    15.89 mW         14.56 mW
==================================  ===============  ===============

The skew of both releases traces to the same branches (``make
clock-branches``, sign-off's slow parasitics). In release 1.1 the registers
of the ``clk_pix`` root reached 2.353 to 2.362 ns, the ECO's row count
latest, and slice 3's pipeline 2.077 ns, a spread of 0.284 ns. In release
1.2 with seven chain buffers the four slice pipelines sat at 2.42 to 2.46 ns
mean, and the collars, rate-buffer write sides and header 0.1 to 0.2 ns
later; the eighth buffer moved the pipelines up to them. The ``clk_pix``
latency rose by the new buffer and the gates, 0.07 ns over the plan's
"about 2.5 ns", and the row buffers' lead grew with it: the third tier,
design review K1, has 0.52 to 0.58 ns of mean lead at fast, and no macro
pin is under 0.1 ns of hold slack (``macro_lead_final.txt``).

What failed on the way
----------------------

* The first build of 1.1's function from the RTL missed setup by 6.2 ns in
  func and bist. Hold repair had put eight buffers between ``scan_in[7]``
  and its first flop, the constraints' walk from a scan port to its flop
  stopped after eight cells, and the port was timed against the wrong
  clock. The walk now goes 64 cells deep (5915f46).
* The rtl check could not read the first gated RTL, whose skid entries and
  capture words were arrays written by one process per entry (design
  review P8, 3281a8d).
* The hand-off's timing model of ``scan_in[5]`` differed from the block by
  1.67% of its span at the fast corner, over the 1% that the views' check
  allows. A repair had left the port driving 0.20 pF of wire to a buffer
  beside its chain's first flop. Port buffers are now kept at their pins and
  marked dont_touch (53391af, 17ff932).
* The first whole sign-off failed ``electrical`` in every mode: seven gate
  test enables at up to 2.97 ns of slew against 2.507 ns, and one net at
  309.5 fF against 300 fF (design review P1, 41319fa).
* The review found that scan could not see the gate enables (design review
  P2). Each gate now registers its enable, which adds 51 flops. Clocked by
  the gate's own output, those registers captured later than the registers
  that drive the enables; hold repair at global route added about 2,200
  buffers, and with buffers on the enable nets setup missed by 0.67 ns, so
  routing stopped. On the gate's input clock they route clean (3d37377).
* That layout signed off with setup slack of only +0.014 ns, on a BIST
  compare in a link-side collar whose ``sg13g2_inv_1`` cells drive up to
  184 fF. The flow read the path 0.30 ns better on its nominal extraction
  than sign-off at its maximum RC, more than the 0.3 ns setup margin of the
  routed repairs covered. The margin is now 0.5 ns.
* With seven buffers in each slice gate's register chain the ``clk_pix``
  skew was 0.306 ns against the plan's 0.25: the slice pipelines reached
  their registers 0.1 to 0.2 ns before the registers behind the unit gates
  and the root (``make clock-branches``). An eighth buffer brought it to
  0.246 ns in a trial layout (7402106). Two settings of the tree builder,
  ``-max_skew 0.08`` and ``-balance_levels``, gave the same tree as before
  and were dropped.

Open
----

* Scan still cannot see a gate cell's own enable pin or latch, because the
  test enable stays on ``test_mode`` (design review P2).
* Three mutants of the sign-off's draw survive, each changing a register
  only in a cycle in which nothing reads it (*Verification*, section
  Mutants).
* The idle case is the script's own bench, so the bench's twelve runs do not
  test a long idle between frames. The review's lock-step runs against
  release 1.1 (design review, P rows) did, but they are not part of the
  project.
* The frame averages rest on the workload run's 66-cycle row blanking.
