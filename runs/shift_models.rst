Shift models and BIST coverage
==============================

The chip's scan timing needs the block in shift mode, and the hand-off of
release 1.2 had functional timing models only. This run added models of the
shift mode at both corners, held them to the block's own port timing as the
functional models are held, and compared the block's port timing in BIST
mode with the functional models.

The run
-------

Release 1.2's complete build (final database, hand-off views and the
sign-off parasitics) was copied into an empty build folder, and
``make handoff`` ran at commit b12c0da. Because the configuration files of
the checkout were newer than the copied outputs, the first run redid the
sign-off extraction, power and IR analysis (361 s) before the models, and
took 6 min 46 s in all. The models and comparisons were then removed and
built again, in 32 s, the functional model sessions taking 7 s each and
the shift ones 4 and 5 s. Every model came out byte for byte the same in both
runs, and the functional models equal release 1.2's committed ones but for
the library comment, which now names the mode.

=============================  ================  =====================
figure                         release 1.2       this run
=============================  ================  =====================
timing models                  2 (func)          4 (func, shift)
comparisons with the block     2                 6 (func, shift, bist)
views' check                   pass              pass
committed views in sign-off    3                 5
=============================  ================  =====================

::

    handoff: shift_slow model 4 s
    compare_model: shift_slow: 380 checks on 187 ports, worst 0.25% (link_data[17] setup clk_link, +8.1 ps)
    handoff: shift_fast model 5 s
    compare_model: shift_fast: 380 checks on 187 ports, worst 0.44% (link_data[55] setup clk_link, +5.2 ps)
    compare_model: bist_slow: 372 checks on 186 ports, worst 0.25% (link_data[17] setup clk_link, +8.1 ps)
    compare_model: bist_fast: 372 checks on 186 ports, worst 0.44% (link_data[50] setup clk_link, +5.1 ps)
    PASS  shift slow model gives no arcs to test_mode, which the mode holds constant ([] have arcs)
    check_views: passed

Scan enable in the shift models
-------------------------------

The shift constraints hold ``test_mode`` at 1 and leave ``scan_en`` free,
so that the block's sign-off times both the shift and the capture between
shifts. A model for the shift alone could hold ``scan_en`` at 1 instead. To
decide, the slow model and the block's port table were also written with
``scan_en`` held at 1 in both the model's and the port table's constraints.

=================================  ====================  ====================
figure at slow                     ``scan_en`` free      ``scan_en`` at 1
=================================  ====================  ====================
port checks                        380                   376
``scan_en`` setup, ``clk_link``    8.220 ns              no arc
``scan_en`` setup, ``clk_pix``     7.627 ns              no arc
``scan_en`` hold, ``clk_link``     0.409 ns              no arc
``scan_en`` hold, ``clk_pix``      1.534 ns              no arc
=================================  ====================  ====================

Holding ``scan_en`` removes only its own four checks from the block's port
table, and every other check moves by 0.1 ps at most. Even the ``pix_*``
capture arcs remain, because the scan flops' setup and hold checks on D
carry no condition on the scan enable, and the held model lacks only the
``scan_en`` arcs. The chip's test team needs those arcs to time its scan
enable into the block, and can still hold it at 1 in its own constraints
for a shift-only analysis, so the models keep it free, as the shift
constraints do. Against the functional models, the shift models add the
``scan_en`` arcs and hold arcs on the resets, which the shift constraints
time as ordinary inputs. Every other check of the block agrees with the
functional one within 0.4 ps, and the insertion delays are equal.

BIST against the functional models
----------------------------------

BIST runs at the functional clocks with ``test_mode`` and ``scan_en`` at 0,
and the BIST enables that select the memories' BIST ports act inside the
block. The functional model session now also times the block's ports with
the hand-off BIST constraints and those BIST ports selected. That table
equals the functional one in every one of its 372 checks and in the
insertion delays, at both corners, and the functional models agree with it
within 0.25% at slow and 0.44% at fast, the same as in functional mode.
BIST therefore needs no model of its own, and the build now fails if the
functional models stop covering it.

The check on a bad input
------------------------

The sign-off fault ``scaled_shift_model_arc`` makes the first output arc of
``scan_out[7]`` in the slow shift model 2% slower and runs the comparison
on the views as they stand. The run with ``--only rebuilt,faults`` gave::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  faults       7 of 7 items passed, 151 s
            pass scaled_shift_model_arc: the command exited with 2 and printed 'figures differ by more than 1%'

The comparison behind it printed::

    FAIL  scan_out[7] setup clk_link: model 3.9898 ns, block 3.9105 ns, +79.3 ps of a 3.910 ns span
    compare_model: shift_slow: 380 checks on 187 ports, worst 2.03% (scan_out[7] setup clk_link, +79.3 ps)

A shift model copied over ``rawc_shift_slow.lib`` from the functional one
failed the views' check on its header, its library name and the missing
``scan_en`` and reset hold arcs.

Not checked
-----------

The limit is 1% of the delays that an arc combines, so a 2% change of a
setup arc that is short beside its data path and clock insertion passes.
``scan_in[0]`` at slow, for example, has a setup arc of -0.84 ns over
3.82 ns of delays, and 2% of it moves the figure by 0.44%. The fault
therefore changes an output arc, whose figure is its whole delay. The
``scan_en`` experiment was run at slow only. The power of the block while
it shifts was not measured, and the shift models carry the functional
virus power. No whole sign-off run was made on this branch.
