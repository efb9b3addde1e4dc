Runs
====

One line per run that reached a stage. Times are in ns at the slow corner,
setup and hold are the worst of clk_pix and clk_link over the three modes,
and area is the standard-cell area without the macros. Each run has a record
beside this file.

==========  ==============  =======  ========  ========  ========  =========  =====  ============  ============================
commit      stage           WNS      TNS       hold WNS  hold TNS  overflow   DRC    area (um2)    record
==========  ==============  =======  ========  ========  ========  =========  =====  ============  ============================
8ebcf42     synthesis       -1.47    -165.1    n/a       n/a       n/a        n/a    637,507       synthesis.rst (GROUP_SIZE 2)
8ebcf42     detailed place  +0.164   0.000     -0.609    -132.6    n/a        n/a    795,743       placement.rst
9eae23a     detailed place  +0.099   0.000     -0.644    -140.2    n/a        n/a    792,746       backend.rst (frozen outline)
9eae23a     routed, ECO     +0.312   0.000     +0.122    0.000     0          0      861,649       backend.rst (frozen outline)
6f0fb0f     sign-off        +0.237   0.000     +0.094    0.000     n/a        0      861,649       backend.rst (SIGNOFF PASS)
a986747     clock trees     +1.154   0.000     +0.053    0.000     n/a        n/a    n/a           clock_structure.rst
aa2e8c4     sign-off        +0.231   0.000     +0.107    0.000     n/a        0      835,160       release.rst (release run)
18dfe1f     ECO sign-off    +0.228   0.000     +0.074    0.000     n/a        0      842,903       eco_rows.rst (release 1.1 ECO)
93a3cf0     sign-off        +0.228   0.000     +0.074    0.000     n/a        0      842,903       release_1_1.rst (release run)
17ff932     sign-off        +0.258   0.000     +0.072    0.000     n/a        0      850,730       power.rst (electrical failed)
3d37377     sign-off        +0.014   0.000     +0.085    0.000     n/a        0      841,257       power.rst (setup margin short)
76ed0f8     sign-off        +0.313   0.000     +0.099    0.000     n/a        0      841,713       power.rst, release_1_2.rst
8f67197     detailed place  +0.084   0.000     -0.613    -139.3    n/a        n/a    803,280       spares.rst (spare cells)
5fb0560     sign-off        +0.040   0.000     +0.085    0.000     n/a        0      855,613       spares.rst (setup margin short)
24719d0     sign-off        +0.264   0.000     +0.064    0.000     n/a        0      860,374       spares.rst (record not renewed)
f74e25a     metal ECO       +0.382   0.000     +0.106    0.000     n/a        0      849,224       eco_metal.rst (trial, spares)
d578121     metal ECO plan  n/a      n/a       n/a       n/a       n/a        n/a    n/a           eco_row_rules.rst (refused)
d578121     ECO sign-off    +0.393   0.000     +0.073    0.000     n/a        0      879,195       eco_row_rules.rst (release 1.3.1)
6b1b267     sign-off        +0.393   0.000     +0.073    0.000     n/a        0      879,195       release_1_3_1.rst (release run)
50ac9ad     metal ECO plan  -0.439   n/a       n/a       n/a       n/a        n/a    n/a           eco_row_rules_metal.rst (first plan, before it)
50ac9ad     ECO sign-off    n/a      n/a       n/a       n/a       n/a        n/a    878,650       eco_row_rules_metal.rst (electrical failed)
9d8682c     ECO sign-off    +0.141   0.000     +0.074    0.000     n/a        0      878,650       eco_row_rules_metal.rst (release 1.3.2)
7ac814d     sign-off        +0.141   0.000     +0.074    0.000     n/a        0      878,650       release_1_3_2.rst (release run)
1a12452     routed, ECO     +0.221   0.000     +0.079    0.000     0          0      892,367       release_1_4.rst (H4 bit 11 folded, old spares)
260afb5     routed, ECO     +0.494   0.000     +0.090    0.000     0          0      885,828       spares_1_4.rst (spares by reach, latency 2.85)
b600092     sign-off        +0.320   0.000     +0.082    0.000     n/a        0      881,160       release_1_4.rst (six chain buffers; bench failed)
15eca1e     sign-off        +0.290   0.000     +0.080    0.000     n/a        0      880,840       release_1_4.rst (electrical failed)
ccc8369     detailed place  n/a      n/a       n/a       n/a       n/a        n/a    n/a           release_1_4.rst (floorplan check failed)
2d7b55b     sign-off        +0.408   0.000     +0.100    0.000     n/a        0      879,191       release_1_4.rst (faults failed, figures recorded)
141f55e     sign-off        +0.408   0.000     +0.100    0.000     n/a        0      879,191       release_1_4.rst (release run)
2d7b55b     sign-off        -0.830   -17.33    +0.100    0.000     n/a        0      879,191       grade_144.rst (release 1.4 timed at 144 MHz)
e9572a7+    detailed place  -0.992   -673.96   -0.561    -127.3    n/a        n/a    812,212       grade_144.rst (trial 1, ideal clocks)
e9572a7+    sign-off        +0.016   0.000     +0.083    0.000     n/a        0      900,857       grade_144.rst (trial 1 at 144 MHz, timing and power)
6deac74     routed, ECO     +0.059   0.000     +0.100    0.000     0          0      891,607       grade_144.rst (the grade's layout, flow's timing)
6deac74+    routed, ECO     +0.059   0.000     +0.100    0.000     0          0      891,607       grade_144.rst (trial 3, no register moved)
3bfe3e0     sign-off        +0.507   0.000     +0.094    0.000     n/a        0      891,607       release_1_5.rst (120 MHz; faults failed, figures recorded)
3bfe3e0     sign-off        +0.041   0.000     +0.094    0.000     n/a        0      891,607       release_1_5.rst (144 MHz; faults failed, figures recorded)
73954df     sign-off        +0.507   0.000     +0.094    0.000     n/a        0      891,607       release_1_5.rst (release run, 120 MHz)
73954df     sign-off        +0.041   0.000     +0.094    0.000     n/a        0      891,607       release_1_5.rst (release run, 144 MHz)
3d025e6     routed, ECO     +0.105   0.000     +0.110    0.000     0          0      941,233       release_1_6.rst (144 MHz, flow's timing)
45d8dbe     routed, ECO     -0.041   -0.151    +0.104    0.000     0          0      955,804       release_1_6.rst (144 MHz, north edge short)
e2d4b19     sign-off        +0.515   0.000     +0.043    0.000     n/a        0      957,644       release_1_6.rst (120 MHz; power over target)
4f74673+    routed, ECO     +0.219   0.000     +0.096    0.000     0          0      961,516       release_1_6.rst (144 MHz, 1,181 balance buffers)
a19de64     sign-off        n/a      n/a       n/a       n/a       n/a        n/a    937,597       release_1_6.rst (120 MHz; transition failed, stopped)
d062380     sign-off        +0.543   0.000     +0.073    0.000     n/a        0      945,223       release_1_6.rst (120 MHz; faults failed, figures recorded)
d062380     sign-off        +0.058   0.000     +0.073    0.000     n/a        0      945,223       release_1_6.rst (144 MHz; figures recorded)
b2f8a17     sign-off        +0.543   0.000     +0.073    0.000     n/a        0      945,223       release_1_6.rst (release run, 120 MHz)
b2f8a17     sign-off        +0.058   0.000     +0.073    0.000     n/a        0      945,223       release_1_6.rst (release run, 144 MHz)
cef54b4+    sign-off        +0.536   0.000     +0.088    0.000     n/a        n/a    938,197       release_1_7.rst (run B, 120 MHz; skew over)
cef54b4+    sign-off        +0.503   0.000     +0.095    0.000     n/a        n/a    916,753       release_1_7.rst (run E, 120 MHz; skew over)
cef54b4+    sign-off        +0.496   0.000     +0.047    0.000     n/a        n/a    904,584       release_1_7.rst (run F, 120 MHz; skew over)
cef54b4+    sign-off        -0.094   -0.106    +0.047    0.000     n/a        n/a    905,155       release_1_7.rst (run G, 144 MHz; setup failed)
cef54b4+    sign-off        +0.040   0.000     +0.047    0.000     n/a        n/a    905,097       release_1_7.rst (run H, 144 MHz; skew over)
cef54b4+    sign-off        +0.081   0.000     +0.050    0.000     n/a        n/a    904,961       release_1_7.rst (run K, 144 MHz; skew over)
9695b98     sign-off        +0.537   0.000     +0.050    0.000     n/a        0      904,818       release_1_7.rst (run L, 120 MHz; one clock pin)
9695b98     sign-off        +0.043   0.000     +0.050    0.000     n/a        0      904,818       release_1_7.rst (run L, 144 MHz; one clock pin)
9695b98+    sign-off        +0.009   0.000     +0.050    0.000     n/a        n/a    904,850       release_1_7.rst (run M, 144 MHz; a net at 1.014 ns)
2e66de4     sign-off        +0.533   0.000     +0.050    0.000     n/a        n/a    904,878       release_1_7.rst (run P, 120 MHz; timing checks)
2e66de4     sign-off        +0.039   0.000     +0.050    0.000     n/a        n/a    904,878       release_1_7.rst (run P, 144 MHz; timing checks)
2ba4628     sign-off        +0.533   0.000     +0.050    0.000     n/a        0      904,878       release_1_7.rst (120 MHz; figures recorded)
2ba4628     sign-off        +0.039   0.000     +0.050    0.000     n/a        0      904,878       release_1_7.rst (144 MHz; figures recorded)
087987e     sign-off        +0.533   0.000     +0.050    0.000     n/a        0      904,878       release_1_7.rst (release run, 120 MHz)
087987e     sign-off        +0.039   0.000     +0.050    0.000     n/a        0      904,878       release_1_7.rst (release run, 144 MHz)
==========  ==============  =======  ========  ========  ========  =========  =====  ============  ============================

From release 1.5 a row's setup and hold are those of the grade that it
names, and a commit marked + ran with changes that were not committed, as
its record says.

The synthesis slack is the synthesis tool's own, with ideal clocks and
unrepaired wires. The hold misses after placement are all into macro
inputs, which the early macro clock of the clock-tree stage is there to
meet.
