==============================================
Hand-off constraints written out resolved
==============================================

What changed
============

The constraints of the hand-off (``make handoff``) were copies of the
project's, which source the sign-off command's procedures for the port budgets
(counted from the mean clock arrival at the registers). They are now written
by a session on the routed block with both corners' parasitics loaded
(``flow/handoff_sdc.tcl``, which reads the block through
``flow/handoff_load.tcl``): each budget becomes a delay against the clock pin
of the register nearest the mean arrival (``-reference_pin``), and the file
holds plain SDC commands. The driving cells lose the slow corner's library
name, so that they resolve at either corner.

Checks and what they showed
===========================

Run on the layouts of the working build (A0 and B0), 2026-12-23:

* ``flow/handoff_check.tcl`` now also fails a mode's constraints that contain a
  ``source`` command, call the project's procedures, or have no port delay
  against a reference pin. On the previous hand-off files (copies of the
  project's constraints) it failed both modes: ``FAIL func constraints: ...
  1 source commands, 2 calls of the project's procedures, 0 port delays
  against a reference pin``, 8 passed, 2 failed. On the new files: 10 passed,
  858 port delays against a reference pin in each mode, for both revisions.
* ``flow/handoff_sdc_compare.tcl`` reports the worst paths from every input
  and to every output, setup and hold, up to 200 a clock group, at both
  corners, under the project's constraints and under the hand-off's; make
  compares the two lists. Both revisions, both modes: 1,017 port paths with
  equal end points and slack. With one planted change (the maximum input
  delay of ``result_ready`` raised from 500 to 999 ps in A0's functional
  hand-off file) the comparison failed on the paths from ``result_ready``
  (first line: ``from max result_ready u_result_merge.result_data[35]...
  147.58``), and passed again with the file restored.

After the speed grade's hand-off, a probe found that the lists, at up to 200
paths a clock group, did not reach every input's setup path: a late delay on
``query_valid`` planted 100 ps under its budget passed. The comparison now
also lists the worst setup and hold path of each port on its own (commit
9627813): 1,694 port paths a mode for A0, 1,696 for B0 and the grade, all
equal, and the planted delay fails it (integration notes, section Speed grade
1066).

Not run: a top-level timing run that reads these files in another tool.
