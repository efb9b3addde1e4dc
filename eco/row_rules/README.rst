Release 1.3.1: row rules in H4 bit 11
=====================================

These patches turn the sources of release 1.3 into those of release 1.3.1,
which sets H4 bit 11 when the accepted frame before a header broke the row
rules. The sources in ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``scripts/``
and the specification chapters in ``doc/`` stay those of release 1.3.
``make eco-source ECO=row_rules`` copies them under
``build/eco_row_rules/src``, applies the patches there in name order with
``patch -p1``, writes the bench cases of the patched model and a
``design.json`` that leads into the copy.

==================  ==============================================================
patch               change
==================  ==============================================================
``checks.patch``    the two new registers in the four-state reset check
``design.patch``    the rowrules run in place of rowlimit, whose script it plays
``doc.patch``       *Interface* (Pixel bus, Resets, the new section Row rules),
                    *Codec and bitstream* (H4 bit 11 and H5) and *Verification*
``model.patch``     the rule in the reference model and decoder, its tests, and
                    the rowrules run of the case generator
``rtl.patch``       each slice's break term in ``rawc_pixel_in``, the note and
                    bit in ``rawc_status`` with the CRC term, and the wiring
==================  ==============================================================

The file ``release`` names the release, whose views ``make eco-views
ECO=row_rules`` copies to ``views/release-1.3.1/``. The layout of release
1.3.1 is a functional ECO on the final database of release 1.3 (*Floorplan*,
section Functional ECO), signed off by ``signoff/rawc-row-rules.toml``; the
metal-only stage refused it (``runs/eco_row_rules.rst``).

To change a patch, apply all of them to a clean copy of the repository, edit
the files there, and write the patch again from a diff against release 1.3's
files.
