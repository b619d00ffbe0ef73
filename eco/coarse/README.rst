Final drop (coarse)
===================

The coarse revision is the base with the final drop's RTL and test changes. They are
kept here as patches, so that the base's RTL and scripts stay as they are and both
revisions can be built from one checkout. Make copies what synthesis and the bench
read (``rtl/``, ``tb/``, ``sim/``, ``designs/``, ``model/ref/`` and the directed tables
under ``tests/cases/``) into ``build/coarse/src`` and applies every ``*.patch`` of this
folder to the copy in name order, with ``patch -p1 --fuzz=0``. A patch that does not
apply exactly stops the build.

The drop is implemented inside the base's frozen floorplan. Its floorplan stage reads
the outline, the macro or partition places and every pin from the base's final
database of the same level, instead of placing them, and ``check_floorplan.tcl``
compares them with that database.

Building
--------

Every level target of the Makefile builds the drop when ``REVISION=coarse`` is given,
in ``build/coarse/<level>``. ``BASE_BUILD`` names the base's build folder, by default
this checkout's ``build``:

.. code-block:: sh

   make REVISION=coarse bank-gpl bank-check-gpl
   make REVISION=coarse BASE_BUILD=/path/to/base/build bank-finish
   make REVISION=coarse bench
   make REVISION=coarse signoff

The project's own checks (``targets``, ``flat-timing`` and ``scan-sim``) read the
drop's build, its sign-off reports in ``build/signoff/<level>_coarse`` and, for idle
power, the bench and models of the patched copy. The reserves check holds the update
loop and the ingress write to a slack of 0, since the mode select and the region match
now sit on those paths.

``make REVISION=coarse sources`` makes the patched copy and the design descriptions
that the sign-off configurations ``signoff/<level>_coarse.toml`` name. Their frozen
table starts from ``build/<level>/final.odb``, and ``-D base=FOLDER`` points it at
another build folder.

Adding a patch
--------------

A patch is a unified diff against the base, relative to the project's root, as
``git diff`` writes it:

.. code-block:: sh

   git diff -- rtl/bank tb > eco/coarse/0002-bank-mode-select.patch

Patches are applied in name order, so a numbered prefix fixes the order. Each must
apply on the base with the patches before it, with no fuzz. A patch that changes the
list of RTL files changes ``designs/*.json`` too, as ``scripts/make_designs.py``
writes them. ``0001-revision-label.patch`` only adds a comment line to the shared
package, so the copy is functionally the base until the drop's patches are added.

The bench runs from the project's root and reads its directed tables from
``tests/cases/directed_tables.hex`` there. A drop that changes the tables must also
change that path in ``tb/indri_tb_tests.svh`` to the copy's.
