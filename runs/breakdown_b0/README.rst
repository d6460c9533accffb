Tables of B0's power breakdown over the workload's saturated window, as the
scripts wrote them; nothing here is edited by hand (record Power breakdown of
B0). ``units.tsv``, ``classes.tsv``, ``macros.tsv``, ``top_instances.tsv``,
``registers.tsv`` and ``registers_ungated_groups.tsv`` are written by
``make power-breakdown-b0`` (``scripts/power_breakdown.py``), ``gates.tsv``
and ``clock_split.tsv`` by ``make clock-activity-b0``
(``scripts/clock_activity.tcl`` and ``scripts/clock_activity.py``), and
``idle_toggles.tsv`` by ``make idle-toggles`` (``scripts/bus_idle_toggles.py``),
all from run W-B0 and B0's RTL at commit ecff409.
