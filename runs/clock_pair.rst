Bench at a second clock pair
============================

The top-level bench ran ``clk_link`` at a fixed 8.0 ns, and it placed the
first ``clk_link`` edge and the drive delay of every input in absolute ns.
A faster speed grade needs the same runs at another pair of periods, so the
bench now takes ``+link_period_ns=`` beside ``+period_ns=``, and the phase
and drive delays scale with their own clock. These runs show that the
default pair gives the same results as before and that the pair of
6.944 ns and 6.667 ns (144 and 150 MHz, the same 120 to 125 ratio) passes.
Whether the block meets timing or its power targets at that pair is not
part of this work.

What changed in the bench
-------------------------

Every count of the bench was already in cycles of one clock: the 16-cycle
start reset, the waits for quiet lanes (64 ``clk_link`` cycles), the drain
limit (2,000), the settle time (256), the reset reach (5 ``clk_link``
samples), the watchdog (200,000 ``clk_pix`` cycles), the cycle limit and
the ``link_hold`` patterns, which change once a ``clk_link`` cycle. The
throughput figure counts ``clk_pix`` cycles on the driving side. Three
things were in absolute time and now follow the periods:

=======================  ==========================  ===========================================
item                     before                      now
=======================  ==========================  ===========================================
``clk_link`` period      8.0 ns, a constant          ``+link_period_ns``, 8.0 ns when absent
first ``clk_link`` edge  2.9 ns                      2.9 ns scaled by the ``clk_link`` period
                                                     over 8.0 ns
drive delay              1.0 ns on both clocks       1.0 ns scaled by the period of its clock
                                                     over the default period
``clk_link`` edges       added half periods          each edge at its own multiple of the half
                                                     period, as ``clk_pix`` already was
=======================  ==========================  ===========================================

The last change matters at 6.667 ns, whose half period of 3.3335 ns would
have been rounded at every edge to the 1 ps precision. A period outside 1
to 1000 ns now fails the run, where it fell back to the default before. A
pair outside the 120 to 125 ratio prints a ``note:`` line.

Commands
--------

The default pair went through the sign-off command, once on the bench before
the change and once after it::

    signoff run signoff/rawc.toml --only design,bench --out build/h_bench -j 4

The second pair ran the same Verilator binary that the sign-off command
built (``build/h_bench/bench/obj/bench``), with the sign-off command's own
arguments and the new plusargs::

    build/h_bench/bench/obj/bench +verilator+seed+1 +test=NAME +period_ns=6.944 +link_period_ns=6.667

The memfault run was built the same way with ``tb/rawc_memory_fault.sv``
added. Workload and virus also ran in the four-state simulator at both
pairs, with the command of ``tools/README.rst``, and through ``make
power-cases`` on a synthesized netlist (below).

Results
-------

At the default pair every run printed the same lines as before, apart from
the new throughput line of the workload. At the second pair all thirteen
runs passed. The counts are ``FIGURE cycles``, in ``clk_pix`` cycles.

===========  ===============  ==============  ==================  =======
run          default, before  default, after  6.944 / 6.667 ns    verdict
===========  ===============  ==============  ==================  =======
workload     18,943           18,943          18,944              pass
virus        26,831           26,831          26,832              pass
budgets      9,293            9,293           9,294               pass
flatnoise    9,062            9,062           9,062               pass
resets       11,907           11,907          11,907              pass
resetsweep   35,080           35,080          35,078              pass
hold         11,167           11,167          11,168              pass
config       28,113           28,113          28,111              pass
bist         50,046           50,046          50,045              pass
rows         12,131           12,131          12,130              pass
rowrules     85,908           85,908          85,909              pass
longidle     10,996           10,996          10,996              pass
memfault     593,892          593,892         593,890             pass
===========  ===============  ==============  ==================  =======

The sign-off command after the change::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 11 s
    figures: bench_pixels_per_cycle=8 bench_cycles=26831

The workload run at each pair::

    test=workload: 16423 commands, 18636 driven cycles, limit 69636 cycles, clk_pix 8.333 ns, clk_link 8.000 ns
    workload: 8.000 pixels per clk_pix cycle of 8.333 ns, 960.0 Mpixel/s
    FIGURE pixels_per_cycle 8.000
    BENCH PASS

    test=workload: 16423 commands, 18636 driven cycles, limit 69636 cycles, clk_pix 6.944 ns, clk_link 6.667 ns
    workload: 8.000 pixels per clk_pix cycle of 6.944 ns, 1152.1 Mpixel/s
    FIGURE pixels_per_cycle 8.000
    BENCH PASS

The virus run at the second pair, and the periods that the sign-off
command's clock probe measured in that binary::

    test=virus: 24733 commands, 25681 driven cycles, limit 76681 cycles, clk_pix 6.944 ns, clk_link 6.667 ns
    FIGURE cycles 26832
    BENCH PASS
    SIGNOFF clock clk_pix 6.944000 0
    SIGNOFF clock clk_link 6.667000 0

The four-state simulator gave the same pass and figures for workload and
virus at both pairs.

Runs whose course differs
-------------------------

The resets and resetsweep runs cut some frames one word earlier or later at
the second pair, and drop a half word at other resets (80 half words
dropped against 60 in resetsweep). The cause is the pair itself. 6.944 / 6.667 is 1.04155
and 8.333 / 8.0 is 1.04163, so ``clk_link`` slips by one cycle against
``clk_pix`` about every 13,000 ``clk_pix`` cycles relative to the default
run, and a reset meets a word's transfer in another phase. Both outcomes
are cuts that a ``T`` frame allows, the reset lengths and offsets are the
same in ``clk_pix`` cycles, and the sweep still covers each pixel-side
offset. Both runs therefore keep their meaning, and nothing in the bench
needs a fix.

Two runs name microseconds that hold only at the default pair. The hold
run's 950-cycle hold is 7.9 us there and 6.6 us at the second pair, and it
stays within the 1,000 ``clk_link`` cycles of *Interface*, section Lanes,
at both. The idles of the longidle run are 1,320 cycles, 11.0 us and
9.2 us. Every gate closes within a few hundred cycles of an idle, so the
run keeps its meaning, but ``make gate-idle``, which proves the closing,
runs at the default periods only.

Power cases
-----------

``make power-cases`` now passes ``POWER_PIX_PERIOD_NS`` and
``POWER_LINK_PERIOD_NS`` to the virus and workload benches and states the
periods in every report. This build holds no routed database, so the
script was run on the synthesized netlist with stand-in layout files, to
the point where it reads the layout::

    power_cases: workload: simulating tb/rawc_tb.sv +test=workload +period_ns=6.944 +link_period_ns=6.667 on build/synth/rawc.v, clk_pix 6.944 ns, clk_link 6.667 ns
    power_cases: workload: bench passed in 28 s
    power_cases: virus: simulating tb/rawc_tb.sv +test=virus +period_ns=6.944 +link_period_ns=6.667 on build/synth/rawc.v, clk_pix 6.944 ns, clk_link 6.667 ns
    power_cases: virus: bench passed in 49 s

The idle case at the same pair is refused, because its bench runs at fixed
periods::

    power_cases: FAILED, idle: its bench runs only at clk_pix 8.333 ns, clk_link 8.000 ns, not at clk_pix 6.944 ns, clk_link 6.667 ns

The frame averages were worked out by hand until now. The script computes
them from the workload and idle totals when both ran at one pair. Release
1.2's 71.6 and 6.5 mW give 65.89 mW at 96 fps and 25.06 mW at 30 fps,
against the 65.86 and 25.03 mW of the power record, which used the
unrounded totals.

Not checked
-----------

* No power was measured at either pair, since no final database was built.
* The netlist simulations of the sign-off command ran at neither pair, and
  the second pair ran on the RTL only, apart from the two power cases.
* The idle power bench, ``make gate-idle`` and ``make reset-xcheck`` keep
  their clocks at the default periods and take no period options, so they
  cannot run at the second pair yet. A frame average at the second pair
  needs the idle bench to take the same plusargs.
