Release 1.1: rows of the last frame
===================================

These patches turn the sources of release 1.0 into those of release 1.1,
which carries the rows of the last accepted frame in H4 bits 27:16
(*Interface*, section Rows of the last frame). The sources in ``rtl/``,
``tb/``, ``model/``, ``tests/`` and ``scripts/`` stay those of release 1.0.
``make eco-source`` copies them under ``build/eco_rows/src``, applies the
patches there in name order with ``patch -p1``, writes the bench cases of
the patched model and a ``design.json`` that leads into the copy.

==================  ==============================================================
patch               change
==================  ==============================================================
``rtl.patch``       the row counter in ``rawc_config``, the field in
                    ``rawc_status``, and their wiring in ``rawc``
``model.patch``     the field in the reference model, its tests, and the rows and
                    rowlimit runs of the case generator
``tb.patch``        the rows in each frame's summary, and the case folder found
                    beside the bench's own sources
``design.patch``    the rows and rowlimit runs in the bench's list
``checks.patch``    the new registers in the four-state reset check
==================  ==============================================================

The layout of release 1.1 is an ECO on the final database of release 1.0
(*Floorplan*, section Functional ECO), signed off by
``signoff/rawc-rows.toml``.

To change a patch, apply all of them to a clean copy of the repository,
edit the files there, and write the patch again with ``git diff`` for its
files, against release 1.0.
