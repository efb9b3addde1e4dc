Long idle run
=============

Release 1.3 adds a twelfth run to the bench, ``test=longidle``. Before it, no
run held the pixel bus idle long enough for every clock gate to close and
then checked the frame that followed. The idle power bench closes the gates,
but it checks power and not data. These runs were made on the RTL of release
1.2, whose function release 1.3 keeps, and on release 1.2's synthesized and
final netlists.

The case
--------

The generator writes five frames of two rows at 8 bpp, apart from the
frame after the pixel reset, which runs at the reset budget of 6 bpp. Each
frame after the first follows an idle of 1,320 ``clk_pix`` cycles (11.0 us)
with both clocks running. A frame that follows a shorter idle than 10 us is
refused by the generator.

=====  ===============================================================  ==================
idle   ``link_hold`` and resets                                         frame after it
=====  ===============================================================  ==================
1      low throughout                                                   budget 32
2      low for 700 cycles, then high until 240 cycles into the next     budget 32, first
       frame                                                            words held
3      low, pixel reset at cycle 700, then toggling every cycle to      budget 24, H4 bit 8
       the frame start
4      budget packet, low, high from cycle 701, link reset at cycle     budget 32, H4 bit 9
       901, low again from cycle 1,109
=====  ===============================================================  ==================

The first pair of each frame is set to values far from the substitute
``a = 2048`` of row 0 (4,095 less 512 per frame and 128 per slice, and 64
plus the same steps), so a pair lost or replaced while the gates open
changes the first code words. The bench compares every word of every frame,
headers included.

Why every gate closes
---------------------

Each enable of *Architecture*, section Clock gating, is an OR of terms that
are all low once the lanes have drained and the resets have passed:

====================  =====  ==============================================================
gate                  count  terms low in a drained idle
====================  =====  ==============================================================
slice                 4      no pair or header in flight, every stage and the packer idle,
                             no reset, no BIST
collar, engine        8      no reset, no BIST start, controller and collar not active,
                             engine state LINK_IDLE
write, read           8      no reset, no write request, the Gray registers equal their
                             pointers, the synchronized write pointer equal to the read
                             pointer, nothing in flight, skid buffer empty, ``link_valid``
                             low
skid entry            16     no capture into the skid buffer
row-buffer capture    12     no macro chosen by the access stage
settings, header      2      no packet, no frame start, header sequence idle
BIST controller       1      no BIST packet, controller idle, no reset
====================  =====  ==============================================================

``link_hold`` is registered on an ungated branch and enters no enable, so
holding it high or toggling it keeps every gate closed.

Gate probe
----------

``make gate-idle`` ran the case in the four-state simulator with a probe
bound into every clock gate cell. It found all 51 gates and printed, for
each idle and each part after a reset, the cycle from which no gate pulsed.
Its frame column names the frame before the idle, so idle 1 follows frame
0::

    frame  part          cycles  all closed from  closed for  last gate to close
        0  after frame     1320              +26        1294  g_slice[0].u_slice.u_rate_buffer.u_read_gate and 2 more
        1  after frame     1320              +27        1293  g_slice[0].u_slice.u_rate_buffer.u_read_gate and 2 more
        2  after frame      700             +196         504  g_slice[0].u_slice.u_rate_buffer.u_read_gate and 3 more
        2  pixel reset      620              +10         610  g_slice[0].u_slice.u_clock_gate and 18 more
        3  after frame      901              +26         875  g_slice[0].u_slice.u_rate_buffer.u_read_gate and 3 more
        3  link reset       419              +10         409  g_slice[0].u_slice.u_clock_gate and 16 more
    gate_idle: PASS, all 51 gates closed for at least 256 cycles at the end of every idle part

The same table came out of ``make gate-idle-netlist`` on release 1.2's
synthesized netlist and on its final netlist. By gate kind, the gates were
closed from these cycles on (a dash for no pulse in the part):

===============  =====  =====  ====  =====  =======  ========  ======  ====  ======  ======
part             slice  write  read  entry  capture  settings  header  BIST  collar  engine
===============  =====  =====  ====  =====  =======  ========  ======  ====  ======  ======
1 after frame    +12    +13    +26   +20    +12      --        --      --    --      --
2 after frame    +12    +13    +27   +21    +12      --        --      --    --      --
3 after frame    +12    +13    +196  +191   +12      --        --      --    --      --
3 pixel reset    +10    +10    +9    --     +10      +10       +10     +10   +10     +9
4 after frame    +12    +13    +26   +20    +12      +2        --      --    --      --
4 link reset     +10    +10    +9    --     +10      --        --      +10   +10     +9
===============  =====  =====  ====  =====  =======  ========  ======  ====  ======  ======

The read gates close last after a frame, once the lanes have sent their
last words. After idle 2 that takes 196 cycles, because the link was held
for the first 240 cycles of the frame. A reset opens the gates of the
domains that it clears for as many cycles as it is held, two cycles behind
the port because of the synchronizer, and they close again. The settings
gate opens once in idle 4 for the budget packet.

To see the probe fail, a scratch copy tied the settings gate's enable high.
The bench still passed, as closing a gate changes nothing at the ports, and
the probe failed every part::

        0  after frame     1320            +1320           0  u_config.u_settings_gate  FAIL
    gate_idle: FAILED, 6 idle parts without 256 cycles of every gate closed at their end

It also fails on a case without a long idle (``GATE_IDLE_CASE=workload``)
and without a simulator command.

Results
-------

============================================  ======================  ======================
figure                                        before (11 runs)        after (12 runs)
============================================  ======================  ======================
bench check, RTL simulation time (3 runs)     3.14, 3.23, 3.67 s      3.87, 3.73, 2.86 s
longidle alone in Verilator                                           10,996 cycles, 0.15 to
                                                                      0.19 s
gate-level runs, synthesized / final          11 of 11 / 11 of 11     12 of 12 / 12 of 12
longidle on the netlists, each start          --                      0.3 to 0.6 s / 6.7 to
                                                                      7.2 s
mutants, all modules (both benches)           28 of 30 (93.3%)        28 of 30 (93.3%)
mutants, control logic (both benches)         19 of 20 (95%)          19 of 20 (95%)
mutants by the design's own bench             93.3% and 85%           93.3% and 85%
line and branch coverage                      98.0% and 97.1%         98.0% and 97.1%
model tests                                   84 passed               88 passed
``tests/cases``, bytes                        7,515,535               7,753,257
============================================  ======================  ======================

The run times come from ``signoff run signoff/rawc.toml --only design,bench
-j 4`` (figure ``rtl_simulation_s``), three times on each side, on a machine
shared with other jobs, so they vary by 0.8 s. The bench stays far inside
its 40 s. The gate-level runs come from ``--only gatesim -j 4`` with
release 1.2's ``synth/rawc.v`` and ``pnr_back/final.def`` copied into the
build folder::

    PASS  gatesim      24 of 24 items passed, 241 s

Every run passed from the three random starts and from all ones. The
mutant figures come from ``--only mutants -j 4`` before and after the
change. Both listed the same 57 mutants (the draw and the replacements of
those proved or set aside) and gave each the same verdict::

    PASS  mutants      2 of 2 items passed, 233 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

The same draw and verdicts came out of the checks that CI runs,
``--only lock,design,bench,coverage,mutants -j 4``, with the project beside
the locked files::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 252 s

The three survivors are those of *Verification*, section Mutants, and the
new run catches none of them, since each changes a register only in a cycle
in which nothing reads it. The draw holds no mutant that only the long idle
shows. The first run to catch each mutant moved from ``hold`` to
``budgets`` for 28 of them, which changes no figure.

Not checked
-----------

The case was not played at any group size but 2, the RTL's. The gate probe
runs in the four-state simulator only, and the sign-off command's gate-level
runs do not include it. No power was measured for the new run.
