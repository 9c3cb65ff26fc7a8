GDS with a fixed date
=====================

The release record gives the SHA-256 of the GDS, but no rebuild repeated it. The
release build's GDS and the earlier build of the same layout have the same size
(123,395,082 bytes) and the same ``6_final.def`` byte for byte, yet different
checksums. The GDS writer puts the time of the merge into the library header
(BGNLIB) and into the header of each of the 262 structures (BGNSTR)::

    BGNLIB (2026, 12, 20, 10, 59, 51, 2026, 12, 20, 10, 59, 51)
    BGNSTR (2026, 12, 20, 10, 59, 51, 2026, 12, 20, 10, 59, 51)

Fix
---

``build/flow/final.gds`` is no longer a plain copy of the flow's ``6_final.gds``.
``flow/gds_date.py`` walks every record of the file, sets the modification and access
dates of the BGNLIB record and of every BGNSTR record to 2000-01-01 00:00:00, reads
them back, and writes the copy. It fails, and writes nothing, on a file that does not
begin with a HEADER record, has a broken record, ends without ENDLIB, or has no BGNLIB
or no BGNSTR record. Nothing else in the file changes. On the layout below, 3,156
bytes differ between ``6_final.gds`` and ``final.gds``, all of them inside the 263
date records. KLayout reads both files with the same 265 cells.

``scripts/release_manifest.py`` runs ``flow/gds_date.py --check`` on the hand-off GDS,
which fails unless every header carries the fixed date. The record then says so in a
sentence above its table, and ``make release`` stops on a GDS that carries a build time.

Result
------

The GDS step ran twice on release 1.0's routed layout, with its ``6_final.def`` copied
into a work folder of its own (``W=build/gds10``, with an empty ``6_final.odb`` so that
no earlier stage ran)::

    make -o $W/results/asap7/ulverston_crf/base/6_final.odb FLOW_WORK=$W FLOW_THREADS=4 $W/final.gds

Each run took 25 s, of which the date fix takes 6 s. Between the runs, ``6_final.gds``,
``6_1_merged.gds`` and ``final.gds`` were removed, so the merge ran again. The earlier
GDS files of the same layout were put through the same script for comparison.

================================== ====================== ======================
GDS                                SHA-256 as written     SHA-256, fixed date
================================== ====================== ======================
Release build (doc/release.rst)    ``b309b33bd3765...``   ``b17106b3c1c71...``
Earlier build of the same layout   ``308b71795a64b...``   ``b17106b3c1c71...``
Rebuild 1                          ``0c636d62f3b47...``   ``b17106b3c1c71...``
Rebuild 2                          ``3679fc24b6524...``   ``b17106b3c1c71...``
================================== ====================== ======================

The full checksum with the fixed date is
``b17106b3c1c71c3076fb8a1ff58151d41ab773ae2bc040deb273871a815bb9d7``.

The script failed, with exit 1 and no output file, on a DEF file, on the GDS cut in half
and on the GDS without its BGNLIB record::

    FAIL: gds_date.py: build/tmp/not_gds.gds does not begin with a GDS HEADER record
    FAIL: gds_date.py: build/tmp/truncated.gds has a broken record of 20 bytes at byte 61697534
    FAIL: gds_date.py: build/tmp/no_bgnlib.gds has no BGNLIB record

The release record, written into a scratch file from the release build's sign-off
reports, passed with the rebuilt GDS and failed with the release build's own::

    release: ulverston_crf.gds dated 2000-01-01 00:00:00 in every header
    release_manifest.py: the GDS does not carry the flow's fixed date
    FAIL: gds_date.py: build/tmp/views/ulverston_crf.gds: 263 of 263 headers are not dated
    2000-01-01 00:00:00, the first at byte 6 with (2026, 12, 20, 12, 0, 15, 2026, 12, 20, 12, 0, 15)

Not run: the sign-off's drc and lvs on a GDS with the fixed date. doc/release.rst still
lists release 1.0's checksum, which the next ``make release`` replaces.
