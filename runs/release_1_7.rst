Release 1.7
===========

Release 1.7 is a new layout of release 1.6's RTL. Release 1.6's final
layout filled 61.6% of the free area with the spares, over the floorplan
check's 60%, and 65.7% of the middle band, over 65%, and sign-off read a
clock skew of 0.277 ns, over the plan's 0.25 ns. This record gives the
causes, the layout runs that led to the new layout, its sign-off and the
release run. Timing figures are sign-off's, at the slow corner in func,
unless a line says otherwise.

Causes
------

Release 1.6's final layout against release 1.5's, by kind of cell (the
floorplan check's areas, in um2):

==========================  ==============  ==============
cells                       release 1.5     release 1.6
==========================  ==============  ==============
flip-flops                  481,801         503,645
logic                       252,639         262,640
hold buffers                16,467          31,565
clock tree                  26,332          23,037
balance buffers             (in the tree)   5,567
scan enable tree            18,178          19,002
placement's repair buffers  36,152          36,645
spares                      22,901          23,990
other buffers, inverters    37,137          39,132
all                         891,607         945,223
==========================  ==============  ==============

The notes' flops and logic of release 1.6 account for 32,000 um2 of the
53,600 um2 more; they stay. The rest came from the clock trees as sign-off
reads them:

* The platform's wire values set every cut from Via1 to Via4 to 2 ohms, a
  tenth of the technology LEF's 20 that sign-off's extraction uses. On
  release 1.6's routed design the flow's extraction read the spread of
  ``clk_link``'s registers 0.15 ns narrower than sign-off's.
* A few far branches set each clock's latest register: slice 2's BIST
  collar branch behind a 1,583 um wire driven by an sg13g2_inv_8, and one
  leaf of slice 1's read side at the far end of 2,253 um behind an
  sg13g2_buf_16. The routed ECO raised every other leaf towards them: 376
  leaves took 397 buffers.
* Hold repair then padded the raised registers and every end that met hold
  narrowly: with a margin of 0.05 ns in the repairs themselves, the routed
  ECO put 1,659 hold buffers on 1,052 ends, many of them the scan inputs of
  registers, and the repairs at global route 1,559.
* A leaf of lane registers short by 0.13 ns took two balance buffers and
  came 0.06 ns after ``clk_link``'s latest, which set the skew of 0.277 ns.

Layout runs
-----------

Each run is ``make finish`` from release 1.6's synthesis (the RTL is
unchanged), and each adds to the run above unless it says otherwise. Runs A
to K ran on commit cef54b4 with the changes named not yet committed; run L
is the flow of 9695b98, runs M to O that of 9695b98 with their changes, and
run P that of 2e66de4. Sign-off figures come
from ``signoff run ... --only slack,electrical`` on the run's final layout.

====  ==========================================  ============  =========================================
run   change                                      cell area     result
====  ==========================================  ============  =========================================
A     cuts at the LEF's resistance, estimates     953,875 um2   ECO: 413 leaves, 443 balance buffers;
      read the extraction rules, a third round                  global route first missed by 0.209 ns
      of repairs at global route                                after two rounds
B     ties in runs along strips                   938,197 um2   skew 0.288 ns (a lane leaf past the
                                                                latest), hold +0.088 ns; a scan enable
                                                                net at 1.14 ns, over the 1.0 limit
C     scan enable groups within 100 um on         940,041 um2   ECO: 559 leaves, 944 buffers; latest
      sg13g2_buf_1, delay cells allowed, no leaf                register behind a 1,583 um wire
      past the latest
D     on C's route: far edges judged, inverters   930,214 um2   768 balance buffers
      strengthened, ECO hold margin 0.02 ns
E     on C's route: balancing by subtrees         916,753 um2   skew 0.245 / 0.255 ns, setup +0.503,
                                                                hold +0.095 ns
F     hold margin as uncertainty in every stage,  904,584 um2   skew 0.225 / 0.265 ns, setup +0.496,
      no padding                                                hold +0.047 ns
G     target spread 0.21 ns, subtree stage        905,155 um2   skew 0.204 / 0.223 ns; 144 MHz setup
      0.10 ns                                                   -0.094 ns (link reset synchronizer to
                                                                slice 1's read-side gate)
H     no register raised past its setup slack     905,097 um2   144 MHz setup +0.040 ns; skew
      less 0.05 ns                                              ``clk_link`` 0.299 ns
I, J  setup repair on sign-off's extraction       905,123 and   the same balancing; not kept
      before the balancing (area per period 1.2,  905,182 um2
      then 10)
K     far loads on a copy of their driver         904,961 um2   ``clk_link`` 0.219 ns, ``clk_pix``
                                                                0.265 ns; 144 MHz setup +0.081 ns
L     K without I's repair                        904,818 um2   skew 0.222 / 0.222 ns, setup +0.537 /
                                                                +0.043 ns, hold +0.050 ns; one clock
                                                                pin at 171 ps at typical (whole
                                                                sign-off below)
M     registers' clock pins held to 0.18 ns at    904,850 um2   clock pins pass; a data net at 1.014 ns,
      slow                                                      over 1.0; 144 MHz setup +0.009 ns
N     the routed repair's design margin 25%       904,850 um2   no change: that repair buffers only
                                                                where a limit breaks in its extraction
O     slew and load repaired once more after      904,876 um2   slack, transition and clock checks
      the routed repair                                         pass; 144 MHz setup +0.009 ns
P     that repair ahead of the routed repair      904,878 um2   skew 0.221 / 0.222 ns, setup +0.533 /
                                                                +0.039 ns, hold +0.050 ns; all three
                                                                checks pass
====  ==========================================  ============  =========================================

Skew is ``clk_pix`` / ``clk_link``. In run A the stricter estimates left a
path at global route 0.209 ns short after two rounds of repairs, and a
third round closed it. The layouts of B and C differ from A's because the
ties and the scan enable tree move placement, and the trees came out with
their latest registers in other branches. In run G two subtree buffers above
slice 1's read side raised the link reset's second synchronizer stage,
which did not need it, by 0.26 ns; its path of 4.5 ns to slice 1's
read-side clock gate, at the gate's early clock pin, then missed at 144 MHz.
With the setup guard of run H that register stayed at 1.954 ns, and slice
1's far read-side leaf at 2.253 ns set a skew of 0.299 ns. A setup repair on
sign-off's extraction before the balancing gave the register no room (runs
I and J resized 49 cells either way). Run K gave the far leaf a copy of its
driver, which took ``clk_link``'s latest to 2.164 ns; with I's repair, a
BIST collar branch of ``clk_pix`` came 0.06 ns later after the ECO than the
balancing had read, and without it (run L) 0.03 ns.

``make signoff SIGNOFF_FLAGS=--record`` ran on run L's layout (the working
build of 9695b98). Both grades passed every check but two: the views, not
yet committed, and the clock pins' slew at typical, where one register
failed::

    fail slew/func/typ_1p20V_25C: 171.44 ps (at most 150), g_slice[0].u_slice.u_row_buffer.memory_address[20]$_DFF_P_/CLK; 1 of 8065 pins over
    SIGNOFF FAIL rawc (not signed off): 29 passed; failed: clocks, rebuilt; not applicable: frozen, levels, record
    SIGNOFF FAIL rawc-144 (not signed off): 29 passed; failed: clocks, rebuilt; not applicable: frozen, levels, record

The grade checks, power cases, floorplan check, scan shift and the kit's
extra DRC rules passed, with the virus at 105.83 and 127.00 mW. That register
lies at the far end of a leaf of 1,284 um behind an sg13g2_buf_16, at
0.219 ns at slow, and run M held registers' clock pins to 0.18 ns. Its copy
of the leaf's driver moved the routes, and one net then ran 2,454 um between
pins 644 um apart, which the flow's extraction read at 0.90 ns and sign-off
at 1.014 ns. Run P repairs such nets on the routed design ahead of the
routed repair; after it (run O) the reconstruct loop of slice 3 kept only
+0.009 ns at 144 MHz.

Runs that were tried and left:

* The tree builder with a longest way between tree cells of 200 um, and of
  150 um with clusters of at most 60 um: the clock latencies rose by 0.6 and
  1.2 to 1.4 ns, the spread at the ECO's start was 0.29 / 0.30 ns and
  0.52 / 0.32 ns, and cell area was 939,874 and 956,956 um2.
* A repeater midway on each tree wire with a slow far load: it added a
  stage, and the ECO read ``clk_link``'s latest 0.14 ns later.
* The tool's own tree repair on the routed design: it counts the clock
  gates' pins in its skew (2.1 ns) and took its one round back.
* Power recovery after placement's repair: no cell area moved, and global
  route then missed by 0.36 ns.

The final layout
----------------

Run P is the released layout, the build of 2e66de4. By kind of cell (the
floorplan check's areas, in um2), against release 1.6's:

==========================  ==============  ==============
cells                       release 1.6     release 1.7
==========================  ==============  ==============
flip-flops                  503,645         503,518
logic, ties included        262,640         260,495
hold buffers                31,565          5,042
clock tree                  23,037          23,001
balance buffers, copies     5,567           555
scan enable tree            19,002          13,448
placement's repair buffers  36,645          38,830
spares                      23,990          24,171
other buffers, inverters    39,132          35,818
all                         945,223         904,878
==========================  ==============  ==============

The ties fell from 1,724 to 1,246. The ECO strengthened no tree cell, gave
four far loads' groups a copy of their driver (three on ``clk_link``, one
register of slice 0's row buffer on ``clk_pix``), raised 12 nets above their
leaves with 14 buffers, and lengthened no delay chain. Hold repair added
289 cells at the clock trees, 111 at global route and 34 in the ECO.

The tests
---------

The tests that fail before the mend are the project's floorplan check of the
final layout and sign-off's clock skew. On release 1.6's final layout
(d062380, the DEF of its release run) the floorplan check of this commit
fails::

    FAIL  placed cells without spares 921,233 um2 fill 60.0% of the free area, allowed 50% to 60% for the buffers and sizing that placement adds
    FAIL  placed cells with spares 945,223 um2 fill 61.6% of the free area, the spares 23,990 um2 (1.56%), at most 60%
    FAIL  middle band: cells fill 65.7% of 416,927 um2 (65% allowed)
    check_floorplan: FAILED, 3 checks

and release 1.6's sign-off read ``clock_skew_ns=0.277``, ``clk_link``'s
registers from 1.957 to 2.234 ns at slow. On the new layout::

    PASS  placed cells without spares 880,706 um2 fill 57.4% of the free area, allowed 50% to 60% for the buffers and sizing that placement adds
    PASS  placed cells with spares 904,878 um2 fill 59.0% of the free area, the spares 24,171 um2 (1.57%), at most 60%
    PASS  middle band: cells fill 62.7% of 416,927 um2 (65% allowed)
    check_floorplan: passed

and sign-off reads ``clock_skew_ns=0.222``, ``clk_pix``'s registers from
2.230 to 2.450 ns and ``clk_link``'s from 1.942 to 2.164 ns at slow.

Against release 1.6
-------------------

=====================================================  ====================  ====================  ====================  ====================
target                                                 1.6, 120 MHz          1.6, 144 MHz          1.7, 120 MHz          1.7, 144 MHz
=====================================================  ====================  ====================  ====================  ====================
cell area, final layout                                945,223 um2           the same              904,878 um2           the same
cell fill of the free area with the spares             61.6%                 the same              59.0%                 the same
middle band                                            65.7%                 the same              62.7%                 the same
setup slack, every mode, slow corner                   +0.543 ns             +0.058 ns             +0.533 ns             +0.039 ns
hold slack, every mode, every corner                   +0.073 ns             +0.073 ns             +0.050 ns             +0.050 ns
clock skew, sign-off                                   0.277 ns              the same layout       0.222 ns              the same layout
clock latency at slow, register means                  2.49 / 2.04 ns        the same layout       2.31 / 2.04 ns        the same layout
static IR drop at the virus power, worst rail          0.43% (5.16 mV)       0.52% (6.19 mV)       0.38% (4.59 mV)       0.46% (5.51 mV)
drop at clock buffers and gates, VDD / VSS             5.16 / 4.52 mV        6.19 / 5.42 mV        4.34 / 4.59 mV        5.21 / 5.51 mV
virus power, sign-off ``power_mw``                     107.44 mW             128.93 mW             105.83 mW             127.00 mW
clock network, sign-off ``clock_power_mw``             15.13 mW              18.16 mW              14.15 mW              16.97 mW
workload power, power script                           73.86 mW              88.62 mW              72.55 mW              87.06 mW
idle power, power script                               7.91 mW               9.49 mW               7.21 mW               8.65 mW
frame average                                          68.08 / 26.71 mW      81.56 / 28.29 mW      66.83 / 25.84 mW      80.06 / 27.28 mW
                                                       at 96 / 30 fps        at 115 / 30 fps       at 96 / 30 fps        at 115 / 30 fps
timing models at the ports, slow / fast                0.20% / 0.43%         the same              0.17% / 0.38%         the same
=====================================================  ====================  ====================  ====================  ====================

The worst setup slack at 144 MHz is slice 3's reconstruct loop, +0.039 ns,
against release 1.6's +0.058 ns on slice 0's clock gate enable; *Floorplan*,
section Speed grade timing, gives the path classes. The hold slack is
+0.050 ns at fast, over the constraints' uncertainty of 0.05 ns, where the
repairs aimed 0.02 ns further and padded no end. The power falls with the
cells: 1.61 and 1.93 mW of virus power, 0.98 mW of it in the clock network
at 120 MHz.

Sign-off runs
-------------

Each grade's whole sign-off ran with ``--record`` on the build of 2ba4628
(the layout of 2e66de4), with committed views, and printed::

    SIGNOFF PASS rawc: 31 passed; not applicable: frozen, levels, record
    figures: ... cell_area_um2=9.0488e+05 ... power_mw=105.83 period_ns=8.333 setup_slack_ns=0.53316 hold_slack_ns=0.050212 ...
    SIGNOFF PASS rawc-144: 31 passed; not applicable: frozen, levels, record
    figures: ... cell_area_um2=9.0488e+05 ... power_mw=127 period_ns=6.944 setup_slack_ns=0.038757 hold_slack_ns=0.050212 ...

The figures were committed in 087987e. The grade checks then passed at both
pairs against those runs (``grade checks: PASS, all 6 steps``), and the
layout's own checks passed: the floorplan check of the final layout and
scan shift through all 8 chains, every register and the 152 spare flops.
A first release run on a clean checkout of 2ba4628 stopped at once, since
sign-off refuses ``--release`` and ``--record`` in one run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Release run
-----------

The release run took a clean checkout of 087987e beside the lock, into an
empty build folder, and ran ``make finish`` (255 s) and ``make signoff
SIGNOFF_FLAGS=--release`` (2,923 s). Its final DEF and netlist equal the
working build's byte for byte, the views came out equal to the committed
ones, and the checkout was left unchanged, pictures included::

    SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels
    grade checks: PASS, all 6 steps
    SIGNOFF PASS rawc-144: 32 passed; not applicable: frozen, levels
    grade checks: PASS, all 6 steps
    check_floorplan: passed
    scan_shift: PASS
    PASS  drc          3 of 3 items passed, 1417 s      (the kit's extra rules)
    signoff rc=0 2923 s

Both grades' lock checks passed, and the figures equalled the record.
