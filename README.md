# Houilles-RAWC

Houilles-RAWC is the fixed-rate raw Bayer compressor of a 4096 x 2160 image
sensor, in IHP SG13G2, handed over as one hard macro, `rawc`, of
2,324.64 x 1,462.86 um. It takes eight 12-bit pixels per cycle of the 120 MHz
pixel clock from the column readout on its south edge, codes them in four
slices of 1024 columns with a median edge predictor, a power-of-two
quantizer and a group entropy coder, and sends four 16-bit lanes north on
the 125 MHz link clock. Every slice row leaves as exactly its budget of 4 to
8 bits per pixel. The block is flat, with 16 SRAM macros, 51 clock gates and
35,981 synthesized standard cells (release 1.3), with 560 spare cells in the
layout.

![Routed layout](doc/images/rawc_routed.png)

## Releases

| release | commit | what it is | signed off by |
|---|---|---|---|
| 1.3.2 | tag `v1.3.2`; release run on a clean checkout of 7ac814d | release 1.3.1's function laid into release 1.3's final database in metal alone, on 60 of its spare cells, with release 1.3's base layers | `signoff run signoff/rawc-row-rules-metal.toml --release`: `SIGNOFF PASS rawc-row-rules-metal: 33 passed; not applicable: levels` |
| 1.3.1 | tag `v1.3.1`; release run on a clean checkout of 6b1b267 | release 1.3 with H4 bit 11, set when the frame before broke the row rules, laid into 1.3's final database by a functional ECO (not a metal-only change: the metal-only stage refused it) | `signoff run signoff/rawc-row-rules.toml --release`: `SIGNOFF PASS rawc-row-rules: 33 passed; not applicable: levels` |
| 1.3 | tag `v1.3`; release run on a clean checkout of eb79bf8 | release 1.2's function built again with spare cells, a metal-only ECO stage, shift-mode timing models, the long-idle bench run and a transition limit of 1.0 ns on every net | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` |
| 1.2 | tag `v1.2`; release run on a clean checkout of 3e6256b | release 1.1's function with its power taken down by clock gates in every unit that idles, built again from the RTL with every register scanned | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` |
| 1.1 | tag `v1.1`; release run on a clean checkout of 93a3cf0 | the rows of the last frame in H4 bits 27:16, laid in as an ECO on the 1.0 database | `signoff run signoff/rawc-rows.toml --release`: `SIGNOFF PASS rawc-rows: 33 passed; not applicable: levels` |
| 1.0 | tag `v1.0` (6c24e47); flow, RTL and sign-off configuration of aa2e8c4 | the block | `signoff run signoff/rawc.toml --release`: `SIGNOFF PASS rawc: 32 passed; not applicable: frozen, levels` (release 1.1's run), `SIGNOFF PASS rawc: 31 passed` (release 1.0's run) |

Release 1.3.2 has release 1.3.1's function, laid into release 1.3's final
database in the metal and via layers alone. The metal-only stage now
chooses spares by place and drive (*Floorplan*, section Choice of spares):
the change takes 60 spares, among them the 8 XOR-type cells by the status
unit in both polarities, three XNORs built of nand2 and o21ai pairs, four
polarity inverters and nine buf_4 on long nets, and its two new registers
take spare flops that are on the scan chains. No cell is added, moved or
resized, and the base-layer check finds release 1.3's GDS equal on every
front-end layer. Its record is `runs/eco_row_rules_metal.rst`, its release
run `runs/release_1_3_2.rst`, and its views are in `views/release-1.3.2/`.
The release commit is 7ac814d; the commits after it up to the tag `v1.3.2`
change records only.

Wafers of release 1.3 held before the first metal take release 1.3.2,
whose metal and via masks alone change. A new start takes every mask, and
can take either: release 1.3.1 keeps all 560 spares free for a later fix in
metal and keeps 0.39 ns of setup slack, but its two new registers are not
scanned; release 1.3.2 scans every register, but its CRC paths keep
0.14 ns of setup slack and the XOR-type spares by the status unit are used
up, so a later metal fix of the header or CRC would find none.

Release 1.3.1 is release 1.3 with one function more: H4 bit 11 is set when
the accepted frame before a header broke the row rules (a cycle of a running
row with `pix_valid` or `pix_frame` low, or a second line mark inside it).
Its sources are release 1.3's with the patches of `eco/row_rules/`, which
`make eco-source ECO=row_rules` applies to a copy; the main line's RTL,
bench and cases stay release 1.3's. The metal-only stage refused the change,
because the spare cells near the status unit hold too few XOR cells that
its old drivers reach within the 1.0 ns transition limit, so the functional
ECO laid it into release 1.3's final database with 46 new cells. Every
other cell keeps its place, and the outline, pins and abstract stay release
1.0's. Its record is `runs/eco_row_rules.rst`, and its views are in
`views/release-1.3.1/`.

Release 1.3 carries release 1.2's RTL, bench and outline with 560 spare
cells and 140 ties in 14 groups (`runs/spares.rst`), the metal-only ECO
stage with its base-layer check (`runs/eco_metal.rst`, rehearsed on the
release database in `runs/release_1_3.rst`), shift-mode timing models in
the hand-off (`runs/shift_models.rst`), the bench's twelfth run, `longidle`
(`runs/long_idle.rst`), and the fixes of design review P9 to P11. Its
record, with the table against release 1.2 and what failed on the way, is
`runs/release_1_3.rst`. The commits after eb79bf8 up to the tag `v1.3`
change documents and records only.

Release 1.2 carries release 1.1's function in the main line's own sources:
the bench and its twelve case folders equal the locked copies, and the
block is built from the RTL, so the rows registers that 1.1's ECO left out
of the chains are scanned. Its record is `runs/release_1_2.rst`, and the
power work is `runs/power.rst`. The commits after 3e6256b up to the tag
`v1.2` change documents and records only.

To rebuild a release, check out its commit into an empty build folder and
run its own targets:

| release | rebuild |
|---|---|
| 1.3.2 | `git checkout v1.3.2`, then `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which signs off release 1.3 and then lays in, hands off and signs off the metal-only change (`make eco-signoff ECO=row_rules ECO_LAYOUT=metal` alone for 1.3.2) |
| 1.3.1 | `git checkout v1.3.1`, then `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which signs off release 1.3 and then builds, hands off and signs off the ECO (`make eco-signoff ECO=row_rules` alone for 1.3.1) |
| 1.3 | `git checkout v1.3`, then `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |
| 1.2 | `git checkout v1.2`, then `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |
| 1.1 | `git checkout v1.1`, then `make finish`, `make eco-layout`, `make handoff` and `make signoff SIGNOFF_FLAGS=--release` |
| 1.0 | `git checkout v1.0`, then `make finish` and `make signoff SIGNOFF_FLAGS=--release`, which builds the views first |

Beside today's locked limits, a rebuild of 1.0 or 1.1 fails its lock check
and nothing else, because the locked bench is now release 1.1's bench,
which release 1.0 does not carry and release 1.1 keeps as a patch. On a
checkout of `v1.1` beside the lock, the lock check finds 51 of the 63
locked files changed, under both of its configurations; the other checks
read nothing of the lock.

## Targets

| target | bar | 1.0 | 1.1 | 1.2 | 1.3 | 1.3.1 | 1.3.2 |
|---|---|---|---|---|---|---|---|
| throughput, `test=workload` | 8.0 pixels per cycle | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 |
| bench runs on the RTL and on both netlists | all pass | 9 of 9 | 11 of 11 | 11 of 11 | 12 of 12 | 12 of 12 (rowrules in place of rowlimit) | 12 of 12 (rowrules in place of rowlimit) |
| mutants caught, all and control | 85% and 70% | 96.7% and 90% | 96.7% and 95% | 93.3% and 85% | 93.3% and 85% | 93.3% and 85% | 93.3% and 85% |
| RTL coverage, lines and branches | 90% | 97.97% and 97.31% | 98.02% and 97.38% | 98.0% and 97.1% | 98.0% and 97.1% | 98.0% and 97.2% | 98.0% and 97.2% |
| synthesized cells | 60,000 at most (plan 30,000) | 36,841 | 37,020 | 35,981 | 35,981 | 36,103 | 36,103 (the layout adds none) |
| die area (goal at RTL freeze) | 3,398,000 to 3,403,000 um2 | 3,400,622.87 um2 | the same | the same | the same | the same | the same |
| setup slack, every mode, slow corner | 0 or more | +0.231 ns | +0.228 ns | +0.313 ns | +0.393 ns | +0.393 ns | +0.141 ns |
| hold slack, every mode, every corner | 0 or more | +0.107 ns | +0.074 ns | +0.099 ns | +0.074 ns | +0.073 ns | +0.074 ns |
| static IR drop at the virus power, worst rail | 1.6% | 0.50% (5.99 mV) | 0.50% (6.01 mV) | 0.39% (4.66 mV) | 0.45% (5.34 mV) | 0.45% (5.34 mV) | 0.45% (5.34 mV) |
| drop at clock buffers and gates, per rail | 1.2% (14.4 mV) | 4.59 / 4.92 mV | 4.61 / 4.94 mV | 4.06 / 4.48 mV | 4.28 / 5.34 mV | 4.28 / 5.34 mV | 4.28 / 5.34 mV |
| virus power, sign-off `power_mw`, typical corner | 108.0 mW at most from 1.2 (estimate 125 mW) | 114.8 mW | 115.3 mW | 104.9 mW | 106.1 mW | 106.1 mW | 106.1 mW |
| workload power, power script | 78.96 mW at most (5% below 1.1) | not measured | 83.12 mW | 71.56 mW | 72.53 mW | 72.55 mW | 72.53 mW |
| idle power, power script | 12.33 mW at most (half of 1.1) | not measured | 24.67 mW | 6.47 mW | 7.03 mW | 7.05 mW | 7.03 mW |
| frame average, 96 / 30 fps | | not measured | 78.0 / 41.3 mW | 65.9 / 25.0 mW | 66.8 / 25.7 mW | 66.8 / 25.7 mW | 66.8 / 25.7 mW |
| clock latency at slow, `clk_pix` / `clk_link` | about 2.5 ns or less | 2.17 / 1.72 ns | 2.17 / 1.72 ns | 2.57 / 1.98 ns | 2.70 / 1.96 ns | 2.70 / 1.96 ns | 2.71 / 1.96 ns |
| clock skew, worst clock | 0.25 ns or less | 0.234 ns | 0.284 ns | 0.246 ns | 0.229 ns | 0.229 ns | 0.223 ns |
| DRC (main rules), LVS, antennas, routing | clean | clean | clean | clean | clean | clean | clean |
| DRC, the kit's extra rules | clean | clean (`runs/drc_extra.rst`) | not run on the 1.1 GDS | clean, 862 rules (`runs/drc_extra.rst`) | clean, 862 rules (`runs/release_1_3.rst`) | clean, 862 rules (`runs/release_1_3_1.rst`) | clean, 862 rules (`runs/eco_row_rules_metal.rst`) |
| abstract equal to release 1.0's in size, pins and obstructions | pass | | pass | pass | pass | pass | pass |
| timing models against the full block | within 1% | 0.28% slow, 0.49% fast | 0.38% slow, 0.70% fast | 0.25% slow, 0.44% fast | 0.23% slow, 0.47% fast, functional and shift | 0.23% slow, 0.48% fast, functional and shift | 0.23% slow, 0.47% fast, functional and shift |
| scan shift through all 8 chains, final netlist | pass | pass | pass (38 new registers unscanned) | pass, every register | pass, every register and the 112 spare flops | pass, every register but the 2 new ones and the 112 spare flops | pass, every register, 2 spare flops in use |
| four-state reset check, RTL and netlist | no unknown control output | pass | pass | pass | pass | pass | pass |

The 1.3.2 figures come from the whole sign-off of commit 9d8682c's layout,
its extra DRC rules, project checks and power cases
(`runs/eco_row_rules_metal.rst`); its frame averages take release 1.2's duty
cycles as for 1.3. The 1.3.1 figures come from the whole sign-off with `--record` of commit
d578121 and the project's checks and power cases on the same build
(`runs/eco_row_rules.rst`), and its extra DRC rules from the release 1.3.1
run (`runs/release_1_3_1.rst`); its frame averages take release 1.2's duty
cycles as for 1.3. The 1.3 figures come from the release 1.3 run (`runs/release_1_3.rst`), and
its frame averages from its workload and idle power with release 1.2's duty
cycles (91.24% and 28.51%, `runs/power.rst`). The 1.2 figures come from the release 1.2 run (`runs/release_1_2.rst`), the
1.1 figures from the release 1.1 run, except its workload and idle power,
which the power script measured on a rebuild of its tag (`runs/power.rst`).
The 1.1 ECO's record is `runs/eco_rows.rst`. The skew of 1.1 is traced in
`runs/power.rst`. The power script's virus figure equals sign-off's within
0.01% on both releases.

## Views

`make handoff` builds the views and checks them against one another and the
final database: the GDS, the LEF abstract, Liberty timing models of the
functional and shift modes at the slow and fast corners, the final netlist
with and without physical cells, SPEF at both corners, the SDC of each mode
and the per-instance IR map at the virus power. The check also holds the
abstract to release 1.0's (`views/release-1.0/rawc.lef`), whose size, pins
and obstructions every release keeps. `make views` copies the abstract and
the timing models to `views/`, and `[[rebuilt]]` in the sign-off
configuration holds the committed copies to the built ones. Every model is
held to the full block's port timing in its own mode, and the functional
models also to the block in BIST mode. The committed views and
`doc/images/rawc_ir_drop.png` are release 1.3's; those of its ECOs are in
`views/release-1.3.1/` and `views/release-1.3.2/`. `doc/integration.rst` is
the chip integrator's guide, with the power budget.

## Closed and open

Closed in release 1.3.2: release 1.3.1's function in metal alone on
release 1.3's database (design review S11). The metal-only stage gained
polarity choice, XORs of two gates, buffers from spares, reach by drive,
a routing margin with timed rounds, setup and hold bars and a checked seed
file, each with a unit test seen failing without it; a fresh reading found
M1 to M9, each mended. The layout adds, removes, moves and resizes nothing,
its base layers equal release 1.3's, both new registers are scanned (which
closes 1.3.1's unscanned registers for this layout), and every bar of
release 1.3.1 holds (table above). The release run of a clean checkout of
7ac814d ended in `SIGNOFF PASS` with `--release` for release 1.3 and
release 1.3.2, with the kit's extra DRC rules, the project's checks and the
power cases of each (`runs/release_1_3_2.rst`).

Open in release 1.3.2:

- The spare set stays release 1.3's: the rule for the next full layout
  (reach by drive and an XOR-rich group by the status unit) is stated in
  *Floorplan*, section Spare cells, and left to that layout (design review
  S10).
- The setup slack fell to +0.141 ns on the CRC registers that the change
  reaches, from +0.393 ns.
- The routed transition check of the stage was not seen failing; the drive
  model keeps each fixed driver at its input transition of the start, and
  a cell other than an XOR may take a spare beyond reach, with a buffer.
- B3, B4, the frame start in the first cycles of a link reset and the lane
  tail below stay open, as for 1.3.1.

Closed in release 1.3.1: H4 bit 11 with its specification, model, bench
run (rowrules) and reset check as patches in `eco/row_rules/`, the spare
derivation and the metal-only stage's plan (`make eco-metal-plan`, which
times the changed nets before any routing), the ECO cone search's proof on
decision diagrams for nets of more than 18 inputs (design review S9), the
functional ECO on release 1.3's database with its own sign-off
configuration, views, extra DRC rules, project checks and power cases, and
a reading of the change against the requirements alone (design review B1
to B7). Every release 1.3 figure holds at its bar (table above), and the
release run of a clean checkout of 6b1b267 ended in `SIGNOFF PASS` with
`--release` for both configurations, with the kit's extra DRC rules, the
project's checks and the power cases of each (`runs/release_1_3_1.rst`).
The commits after 6b1b267 up to the tag `v1.3.1` change records and
documents only.

Open in release 1.3.1:

- It is not a metal-only change. The metal-only stage maps XOR logic onto
  xor2 alone and takes no buffer added by hand (design review S11), and the
  spare set has 8 XOR cells within drive reach of the status unit where the
  change needs 11 (S10). A mapping by hand that may fit was not tried.
- Bit 11 of a frame is lost when the next header is not sent (every slice
  disabled, or a link reset), and the rest of a frame after a link reset or
  after every slice has overflowed is not checked (B3, B4).
- The two new registers are not on the scan chains.
- The rowrules run takes rowlimit's place in the patched bench, because the
  sign-off bench holds at most 12 runs; rowrules plays rowlimit's script at
  its end.
- When a frame starts less than 64 cycles after the last row of the frame
  before, the lanes drop that row's tail without a flag; this was so before
  1.3.1 and breaks the bus rules.

Closed in release 1.3: the spare cells (560 in 14 groups, derived in
*Floorplan*, placed and checked by the floorplan check, on the scan chains
and named by the scan check), the metal-only ECO stage with its base-layer
check seen failing on a moved cell and rehearsed on the release database,
shift-mode timing models in the hand-off within 1% of the block, the
long-idle run on the RTL and both netlists, scan ports timed by their
chain's clock (design review P9), the corrected P2 row with the enable
registers' power (P10), a transition limit of 1.0 ns on every net (P11), the
review of the spares and the stage (S1 to S7) and the proof of reused nets
in the ECO cone search (S8). Every release 1.2 figure holds at its bar, and
the release ends in `SIGNOFF PASS` with `--release`.

Open:

- The `clk_pix` latency is 2.70 ns at slow, over the plan's "about 2.5 ns";
  the slice chains that hold the skew within 0.25 ns set it.
- Registers behind 47 of the 51 clock gates cannot take a spare flop
  (design review S4).
- Release 1.3's functional ECO stage clocks every new register from the
  `clk_pix` root (design review S7). The main line after it (697a5c2)
  clocks each on its own branch, tried on the release database
  (`runs/release_1_3.rst`); no release carries that yet.

The rest of this section is release 1.2's. Its open items stay open in
release 1.3, with the `clk_pix` latency now at 2.70 ns as above.


Closed in release 1.2: release 1.1's function is the main line, with the
locked bench passing. The power of release 1.1 was measured by one method
in three cases and traced to its units; clock gates in the BIST collars and
engines, the rate buffers' write and read sides, the skid entries, the
row-buffer captures, the settings, the header and the BIST controller took
the virus from 115.3 to 104.9 mW, the workload from 83.1 to 71.6 mW and
idle from 24.7 to 6.5 mW, each target met. A fresh reader worked the gates
through (design review P1 to P8, each fixed). Every register is scanned,
and each gate's enable has a register that scan reads. The clock skew is
back within the plan's 0.25 ns, and the row buffers' third tier, the tight
case at the fast corner since release 1.0 (design review K1), now has 0.52 ns
or more of mean lead there, with no macro pin under 0.1 ns of hold slack.

Open:

- Scan cannot see a clock gate cell's own enable pin or latch, because the
  test enable stays on `test_mode` as the architecture asks (design review
  P2).
- Three mutants of the sign-off's draw survive; each changes a register only
  in a cycle in which nothing reads it (*Verification*, section Mutants).
- The `clk_pix` latency is 2.57 ns at slow, 0.07 ns over the plan's "about
  2.5 ns", from the eighth chain buffer that brought the skew within 0.25.
- The frame averages rest on the workload run's 66-cycle row blanking.
- From release 1.0: the density rules were not run and no metal fill is
  drawn; the faulty-memory run is an extra bench, so its catch does not
  count at a release.

## Running

The test command is `make ci`. It runs the model's tests, the unit benches, the ECO cone search's unit test,
the spare choice's unit tests with the run that takes out each of its rules,
the sign-off command's lock, design, bench, coverage and mutant checks, the flow from
synthesis through detailed placement with equivalence, early sign-off and
the floorplan check, the scan shift simulation on the placed netlist, the
four-state reset check and the probe that shows every clock gate closed in
the long idles of the longidle run (`make gate-idle`). `make finish`
continues to GDS, `make handoff` builds the views, and `make signoff` runs the whole sign-off with the kit's
extra DRC rules beside it, the project's own checks on the final layout, the
three power cases (`make power-cases`) and the clock arrival by gate branch
(`make clock-branches`), and then does the same for release 1.3.2's
metal-only ECO (`make eco-signoff ECO=row_rules ECO_LAYOUT=metal`). `make eco-layout ECO=NAME` lays a
functional change from `eco/NAME/` into a frozen database (*Floorplan*,
section Functional ECO), `make eco-handoff` and `make eco-views` build and
copy its views, and `make eco-metal ECO=NAME` lays it with the layout's
spare cells in metal alone (sections Metal-only ECO and Choice of spares),
whose plan `make eco-metal-plan ECO=NAME` gives before any routing. The test command also
applies `eco/row_rules/` to a copy and runs its model tests, design and
bench checks and reset check.

The project needs the sign-off command `signoff`, the four tools listed in
`tools/README.rst`, Verilator, OpenROAD and KLayout (for the pictures, the
GDS merge, the hand-off and the power cases' power reports, where the layout
tool's figure was seen to differ from sign-off's by 15%), Python 3 with pytest, and the IHP SG13G2 PDK in
`$PDK_ROOT`. Keep `build/` as a link to a folder outside the checkout, so
that every run starts from an empty tree.
