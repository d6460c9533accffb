===============
GDS date stamps
===============

Release 1.2's GDS of the grade (sha256 ``fa68f251...``) was not byte-identical
to the working build's (``42fbbbd5...``), on which the four DRC draws of the
grade's layout G-6 ran (record DRC draws), although both came from the same
DEF (``1de96fa2...``).

Cause
=====

A GDS stream carries two dates, last modified and last accessed, in its
BGNLIB record and in the BGNSTR record of every structure, and the stream
writer puts the time of the write there. A walk over both files' records
found the same record count and every byte equal outside those records: the
grade's files differ in the BGNLIB record and all 284 BGNSTR records, A0's
and B0's likewise in 1 and 272. The XOR of all 44 layers of the two grade
files (``make check-xor XOR_A=... XOR_B=...``, ``scripts/gds_xor.py`` on 4
processes; the report's head and metal rows are in
``runs/excerpts/gds_xor_g1066_release_1_2.txt``) found every layer the same::

    PASS gds xor: 44 layers, 0 metal layers differ, none outside metal
    layer type  name               class    shapes A   shapes B        XOR um2  texts  result
       19    0  M1 drawing         metal     1536302    1536302       0.000000      0  same
       90    0  M9 drawing         metal        3026       3026       0.000000      0  same

So the geometry that the DRC draws judged is the released geometry, and the
draws were not run again.

Fix
===

``scripts/gds_stamps.py`` sets all twelve date words of those records to zero
after each level's GDS write (``flow/flow.mk`` for A0 and the grade,
``flow/revision_b0.mk`` for B0), and leaves every other byte as it was. It
stops, with the file unchanged, on a stream that does not start with a
HEADER record, lacks BGNLIB or ENDLIB, has a cut record, or carries bytes
after ENDLIB other than padding; ``--check`` fails on any date that is not
zero. Its self-test (``make check-gds-stamps``, in CI) writes small streams
and sees each of these fail.

The working build's GDS of all three levels, written again from the release
DEFs with the new rule, and release 1.2's GDS files with their dates zeroed
by the same script, have equal hashes, so two writes at different times now
give the same bytes:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Release 1.2 GDS as released
     - Rebuilt, and release 1.2's with dates zeroed
   * - A0
     - ``3f535e9b...``
     - ``98c1058c...``
   * - B0
     - ``6dfd65cf...``
     - ``a62106d9...``
   * - Grade 1066 (G-6)
     - ``fa68f251...``
     - ``c3e031b1...``

A rebuild from now on therefore gives these hashes, not those of the files
that release 1.2 wrote. KLayout reads the zeroed files (the grade's: top cell
``nse_engine``, 286 cells, the die box as before). The sign-off command was
not run on a zeroed GDS in this job; the next full release run does.
