=================================================
Run 33: base revision of release 1.5 rebuilt
=================================================

1. Run
======

The README shows one layout picture, the routed base revision of the
release. Run 32's build folder was not kept, so a clean clone of commit
e1feabb (release 1.5), with an empty ``HOME`` and ``build/`` linked to an
empty folder, ran ``make final`` for ``puppis_trig``. It built the base
revision from synthesis to GDS and drew ``final.png`` with the committed
picture rule (``flow/puppis_trig/image.tcl``), and ended with exit status
0 after 44 s.

A clean clone of commit ee427d9 (release 1.4) ran the same target into a
folder of its own, and ``scripts/compare_builds.py`` compared the two::

    python3 scripts/compare_builds.py --reference REL14 --candidate REL15 puppis_trig
    13 files compared, 0 differ or are missing

Run 32 found that release 1.5 rebuilds the base revision to the same files
as release 1.4, so the layout drawn here is the one that run 32 signed
off. The two pictures are equal byte for byte.

2. Picture
==========

``33_base_route.png`` is ``build/puppis_trig/final.png`` of this run,
scaled from 1,000 to 640 pixels wide and reduced to 256 colours to keep it
small::

    convert build/puppis_trig/final.png -resize 640x -colors 256 PNG8:runs/33_base_route.png

.. image:: 33_base_route.png
   :width: 420px
   :alt: Routed base revision of release 1.5

The ten SRAMs sit at the north and south edges, with the coefficient and
offset SRAMs in the north row and the eight ring SRAMs in two rows of
four at the south. The ADC pins are on the west edge and the trigger-event
pins on the north edge.

3. Not checked
==============

This run ran no sign-off, own check or timing on the rebuilt layout; run
32 did so at the same commit. The picture was converted by the
ImageMagick command above (7.1.1-43, as installed), which no make target
runs.
