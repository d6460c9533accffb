Tables of C0's power breakdown over the workload's saturated window, as the
scripts wrote them; nothing here is edited by hand (record Power recovery of
C0). ``units.tsv``, ``classes.tsv``, ``macros.tsv``, ``top_instances.tsv``,
``registers.tsv`` and ``registers_ungated_groups.tsv`` are written by
``make power-breakdown-c0`` (``scripts/power_breakdown.py``), ``gates.tsv``
and ``clock_split.tsv`` by the clock trace that it runs first
(``scripts/clock_activity.tcl`` and ``scripts/clock_activity.py``), all from
run P-C0-2 (``C0_POWER_RUN=build/signoff/c0r_p``) on layout C0-2, the RTL of
commit a424445 with the flow of commit 81cf865.
