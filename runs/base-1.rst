base-1: release 1.0 rebuilt as the base of 1.1
==============================================

``make base`` at commit 314453b unpacked release 1.0's commit a241ff7
into build/base and ran ``make layout`` there with that commit's own
makefile, scripts and RTL, on 8 threads. It took 12 minutes 53 seconds
from synthesis to the sign-off database with fill::

    flow: floorplan
    flow: macros
    ...
    flow: eco
    flow: finish
    flow: export
    export: wrote build/layout/signoff.odb with 1848669 fill squares

``make check-base`` then compared the final DEF with the hash of the DEF
that runs signoff-6 and release-1 signed off::

    final.def: OK
    check-base: the final DEF equals release 1.0's

The base of the metal-only change is therefore release 1.0 byte for byte
in its DEF. The GDS was not compared as a whole file, since the stream
writer puts the date into it; the layers below Metal1 of the 1.1 GDS are
compared with this base's GDS by ``make base-layers`` (signoff-8).
